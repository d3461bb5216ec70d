ifndef content_stamp
include flow/common/stage.mk
endif

# The netlist under proof: synthesis by default, later the placed netlist
# with its chains stitched, whose extra job lines (key:value, no blanks) go
# into EQUIV_TILE_JOB or EQUIV_TOP_JOB. Layout may bring SLVT cells, so every
# flavour is read.
EQUIV_TILE_NETLIST ?= build/xtc_tile/synth.v
EQUIV_TOP_NETLIST ?= build/adair_xtc/synth.v
EQUIV_TILE_JOB ?=

# The top runs on two clocks, so the pulse guard goes off: glitches and
# crossings are left to timing and the crossing checks.
EQUIV_TOP_JOB ?= control_rule:off
EQUIV_LIBS = $(call kit_libs,RVT LVT SLVT) $(SRAM_LIBS)
EQUIV_BUDGET_S = 3000

comma = ,
quoted_list = [$(subst ' ','$(comma) ',$(foreach word,$(1),'$(word)'))]

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Scan outputs
# leave the comparison because the stitched chains exist only in layout.
# $(call equiv_rules,TOP,SOURCES,NETLIST,CLOCKS,BLACKBOXES,JOB_LINES)
define equiv_rules
$(eval $(call content_stamp,build/$(1)/equiv.sha,tools/equiv.mk tools/remove_ports.py $(3) build/$(1)/synth/inputs.sha $(2)))

build/$(1)/equiv/pass: build/$(1)/equiv.sha build/$(1)/synth.v $(3)
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	$(SYNTH) ref --top $(1) $(addprefix --blackbox ,$(5)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings build/$(1)/equiv/in/ref.findings -o build/$(1)/equiv/in/ref.v $(2) \
	  > build/$(1)/equiv/ref.log 2>&1 || { cat build/$(1)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py $(3) build/$(1)/equiv/in/netlist.v --top $(1) --port scan_out
	cp -r build/$(1)/synth/stages build/$(1)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call quoted_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call quoted_list,$(4))"; \
	  echo "constants: {scan_en: 0}"; \
	  $(foreach line,$(6),echo "$(subst :,: ,$(line))";) \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > build/$(1)/equiv/job.yaml
	cd $$$$(realpath build/$(1)/equiv) && start=$$$$(date +%s) && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; }; \
	  tail -2 run.log; echo "equivalence of $(1) took $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
	touch $$@
endef

$(eval $(call equiv_rules,xtc_tile,$(TILE_RTL),$(EQUIV_TILE_NETLIST),clk,,$(EQUIV_TILE_JOB)))
$(eval $(call equiv_rules,adair_xtc,$(TOP_RTL),$(EQUIV_TOP_NETLIST),clk s_axi_aclk,xtc_tile,$(EQUIV_TOP_JOB)))

.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top
equiv-tile: build/xtc_tile/equiv/pass
equiv-top: build/adair_xtc/equiv/pass
