ifndef content_stamp
include flow/common/stage.mk
endif

# The tile is proved as CI's flow leaves it: the placed netlist with its chains
# stitched, written from the placement database by checks/placed_netlist.tcl.
# The top is proved from synthesis. Layout may bring SLVT cells, so every
# flavour is read. A level's folder follows TILE_DIR or TOP_DIR when one is
# given on the command line, so that a copy of a layout can be proved.
EQUIV_TILE_DIR ?= $(or $(TILE_DIR),build/xtc_tile)
EQUIV_TOP_DIR ?= $(or $(TOP_DIR),build/adair_xtc)
EQUIV_TILE_NETLIST ?= $(EQUIV_TILE_DIR)/checks/placed.v
EQUIV_TOP_NETLIST ?= $(EQUIV_TOP_DIR)/synth.v
EQUIV_TILE_JOB ?=

# The top runs on two clocks, so the pulse guard goes off: glitches and
# crossings are left to timing and the crossing checks.
EQUIV_TOP_JOB ?= control_rule:off
EQUIV_LIBS = $(call kit_libs,RVT LVT SLVT) $(SRAM_LIBS)
EQUIV_BUDGET_S = 3000

comma = ,
quoted_list = [$(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))]

# $(call equiv_job,TOP,FOLDER,CLOCKS,JOB_LINES,HINTS) writes the job file of a
# check whose inputs are under FOLDER/in, with HINTS a folder there or empty
define equiv_job
{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call quoted_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(3))"; \
	  echo "constants: {scan_en: 0}"; \
	  $(foreach line,$(4),echo "$(subst :,: ,$(line))";) \
	  $(if $(5),echo "hints: ['in/$(5)']";) \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(2)/job.yaml
endef

# $(call equiv_inputs,TOP,FOLDER,SOURCES,NETLIST,BLACKBOXES) writes the
# reference of the RTL and the copy of the netlist without scan_out
define equiv_inputs
rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(5)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(4) $(2)/in/netlist.v --top $(1) --port scan_out
endef

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Scan outputs
# leave both sides, since the stitched chains exist only in layout, and
# scan_en is held at 0. The synthesis stages guide the search.
# $(call equiv_rules,TOP,DIR,SOURCES,NETLIST,CLOCKS,BLACKBOXES,JOB_LINES)
define equiv_rules
$(eval $(call content_stamp,$(2)/equiv.sha,tools/equiv.mk tools/remove_ports.py $(4) $(2)/synth/inputs.sha $(3)))
$(2)/equiv.sha: $(4)

$(2)/equiv/pass: $(2)/equiv.sha $(2)/synth.v $(4)
	$(call equiv_inputs,$(1),$(2)/equiv,$(3),$(4),$(6))
	cp -r $(2)/synth/stages $(2)/equiv/in/stages
	$(call equiv_job,$(1),$(2)/equiv,$(5),$(7),stages)
	cd $$$$(realpath $(2)/equiv) && start=$$$$(date +%s) && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; }; \
	  tail -2 run.log; echo "equivalence of $(1) ($(4)) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
	touch $$@
endef

$(eval $(call equiv_rules,xtc_tile,$(EQUIV_TILE_DIR),$(TILE_RTL),$(EQUIV_TILE_NETLIST),clk,,$(EQUIV_TILE_JOB)))
$(eval $(call equiv_rules,adair_xtc,$(EQUIV_TOP_DIR),$(TOP_RTL),$(EQUIV_TOP_NETLIST),clk s_axi_aclk,xtc_tile,$(EQUIV_TOP_JOB)))

.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top
equiv-tile: $(EQUIV_TILE_DIR)/equiv/pass
equiv-top: $(EQUIV_TOP_DIR)/equiv/pass

# The bad case: a stitched netlist whose first scan flop has its data and scan
# inputs swapped, so that with scan_en at 0 it loads the chain's input. The
# checker must find the difference (exit 1), not merely give no answer.
EQUIV_BAD_DIR = $(or $(CHECK_BAD_DIR),build/checks_bad)/equiv
equiv_bad:
	$(call equiv_inputs,equiv_case,$(EQUIV_BAD_DIR),tests/cases/equiv_case.sv,tests/cases/equiv_case_placed.v,)
	$(call equiv_job,equiv_case,$(EQUIV_BAD_DIR),clk,,)
	cd $$(realpath $(EQUIV_BAD_DIR)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; }; \
	  grep -m 1 'Verdict' run.log; test $$status = 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_BAD_DIR)/run.log
	grep -q 'suspect: first_q ' $(EQUIV_BAD_DIR)/run.log

.PHONY: equiv_bad
