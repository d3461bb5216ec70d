CHECK_TILE_DIR = $(TILE_DIR)/checks
CHECK_TOP_DIR = $(TOP_DIR)/checks
CHECK_BAD_DIR = $(CHECK_TOP_DIR)/bad
CHECK_VTS = RVT LVT SLVT
CHECK_LIBS = $(call kit_libs,$(CHECK_VTS))
CHECK_TILES = 8
PYTHON ?= python3
STA ?= sta

ifndef sim_run
include tools/sim.mk
endif

# $(call check_stage,STAMP,INPUTS) stamps a check's inputs by content
define check_stage
$(call content_stamp,$(1),$(2))
$(1): $(2)
endef

# Runs a generated bench and keeps its result lines. It passes only when the
# simulator exits cleanly and the bench prints its pass line.
# $(call run_bench,FILE_LIST,TOP,LOG,PASS_LINE)
run_bench = $(call sim_run,$(1),$(2)) > $(3) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE) |^[a-z ]+: ' $(3) > $@.new; cat $@.new; \
  if [ $$status = 0 ] && grep -q '^$(4)' $@.new; then mv $@.new $@; else tail -n 5 $(3); exit 1; fi

# netlists of the placed levels, with parasitics estimated from the placement
CHECK_TILE_PLACED_DB = $(TILE_DIR)/6_detail_place.odb
CHECK_TOP_PLACED_DB = $(TOP_DIR)/6_detail_place.odb
CHECK_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_R
placed_netlist = mkdir -p $(@D) && KIT_VTS='$(CHECK_VTS)' KIT_CORNER=SS FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
  PHYSICAL_CELLS='$(CHECK_PHYSICAL_CELLS)' IN_DB=$(1) OUT_NETLIST=$(@D)/placed.v OUT_SPEF=$(@D)/placed.spef \
  $(PNR_RUN) checks/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1 || { tail -n 20 $(@D)/placed_netlist.log; exit 1; }

$(eval $(call check_stage,$(CHECK_TILE_DIR)/placed.sha,$(CHECK_TILE_PLACED_DB) checks/placed_netlist.tcl flow/common/kit.tcl))
$(CHECK_TILE_DIR)/placed.v $(CHECK_TILE_DIR)/placed.spef &: $(CHECK_TILE_DIR)/placed.sha
	$(call placed_netlist,$(CHECK_TILE_PLACED_DB))

$(eval $(call check_stage,$(CHECK_TOP_DIR)/placed.sha,$(CHECK_TOP_PLACED_DB) checks/placed_netlist.tcl flow/common/kit.tcl))
$(CHECK_TOP_DIR)/placed.v $(CHECK_TOP_DIR)/placed.spef &: $(CHECK_TOP_DIR)/placed.sha
	$(call placed_netlist,$(CHECK_TOP_PLACED_DB))

# The checks read the placed levels until both are routed, and the routed
# ones with CHECK_STAGE=final.
CHECK_STAGE ?= placed
ifeq ($(CHECK_STAGE),final)
CHECK_TILE_NETLIST = $(TILE_DIR)/final.v
CHECK_TOP_NETLIST = $(TOP_DIR)/final.v
CHECK_TILE_DEF = $(TILE_DIR)/final.def
CHECK_TOP_DEF = $(TOP_DIR)/final.def
else
CHECK_TILE_NETLIST = $(CHECK_TILE_DIR)/placed.v
CHECK_TOP_NETLIST = $(CHECK_TOP_DIR)/placed.v
CHECK_TILE_DEF = $(TILE_DIR)/6_detail_place.def
CHECK_TOP_DEF = $(TOP_DIR)/6_detail_place.def
endif
CHECK_NETLISTS = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
CHECK_SRAM_MODELS = $(foreach sram,$(SRAMS),rtl/macros/$(sram).sv)
CHECK_MODEL_SCRIPTS = checks/cell_models.py checks/netlist.py tools/sim.mk

$(eval $(call check_stage,$(CHECK_TOP_DIR)/cells.sha,$(CHECK_NETLISTS) $(CHECK_MODEL_SCRIPTS)))
$(CHECK_TOP_DIR)/cells.v: $(CHECK_TOP_DIR)/cells.sha
	$(PYTHON) checks/cell_models.py --netlist $(CHECK_NETLISTS) --lib $(CHECK_LIBS) --macros $(SRAMS) -o $@

# scan shift, tile
CHECK_TILE_SCAN = $(CHECK_TILE_DIR)/scan_shift
$(eval $(call check_stage,$(CHECK_TILE_SCAN).sha,$(CHECK_TILE_NETLIST) $(TILE_DIR)/scan_chains.txt \
  checks/scan_bench.py $(CHECK_MODEL_SCRIPTS)))
$(CHECK_TILE_SCAN).txt: $(CHECK_TILE_SCAN).sha
	mkdir -p $(CHECK_TILE_SCAN)
	$(PYTHON) checks/cell_models.py --netlist $(CHECK_TILE_NETLIST) --lib $(CHECK_LIBS) -o $(CHECK_TILE_SCAN)/cells.v
	$(PYTHON) checks/scan_bench.py --netlist $(CHECK_TILE_NETLIST) --top xtc_tile \
	  --chains $(TILE_DIR)/scan_chains.txt --clock clk -o $(CHECK_TILE_SCAN)/bench.sv
	printf '%s\n' $(CHECK_TILE_SCAN)/cells.v $(CHECK_TILE_NETLIST) $(CHECK_TILE_SCAN)/bench.sv > $(CHECK_TILE_SCAN)/files.f
	$(call run_bench,$(CHECK_TILE_SCAN)/files.f,scan_shift_tb,$(CHECK_TILE_SCAN).log,scan shift: PASS)

# Scan shift, top with the tiles' netlists in place. Its chains 0 to 63 are
# the tiles' chains, eight a tile in tile order.
CHECK_TOP_SCAN = $(CHECK_TOP_DIR)/scan_shift
CHECK_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
$(eval $(call check_stage,$(CHECK_TOP_SCAN).sha,$(CHECK_TOP_DIR)/cells.v $(CHECK_NETLISTS) $(CHECK_SRAM_MODELS) \
  $(CHECK_TOP_CHAINS) $(TILE_DIR)/scan_chains.txt checks/scan_bench.py))
$(CHECK_TOP_SCAN).txt: $(CHECK_TOP_SCAN).sha
	mkdir -p $(CHECK_TOP_SCAN)
	$(PYTHON) checks/scan_bench.py --netlist $(CHECK_TOP_NETLIST) --top adair_xtc --chains $(CHECK_TOP_CHAINS) \
	  --block-chains $(TILE_DIR)/scan_chains.txt $(CHECK_TILES) --clock clk s_axi_aclk -o $(CHECK_TOP_SCAN)/bench.sv
	printf '%s\n' $(CHECK_TOP_DIR)/cells.v $(CHECK_SRAM_MODELS) $(CHECK_NETLISTS) $(CHECK_TOP_SCAN)/bench.sv > $(CHECK_TOP_SCAN)/files.f
	$(call run_bench,$(CHECK_TOP_SCAN)/files.f,scan_shift_tb,$(CHECK_TOP_SCAN).log,scan shift: PASS)

# Four-state reset, top with the tiles' netlists in place. Both resets are low
# from the start, so r is clk edge 1. The interface has sym_out_* known from
# edge r+2 and the register port's outputs from the first s_axi_aclk edge,
# which is clk edge 1 too. The pass-through has no reset, so tx_in_valid is
# driven and tx_out_valid must be known once two edges have passed.
CHECK_RESET = $(CHECK_TOP_DIR)/reset_sim
CHECK_RESET_OUTPUTS = sym_out_valid:3 sym_out_sof:3 sym_out_pilot:3 tx_out_valid:3 \
  s_axi_awready:1 s_axi_wready:1 s_axi_arready:1 s_axi_bvalid:1 s_axi_rvalid:1
$(eval $(call check_stage,$(CHECK_RESET).sha,$(CHECK_TOP_DIR)/cells.v $(CHECK_NETLISTS) $(CHECK_SRAM_MODELS) \
  checks/reset_bench.py))
$(CHECK_RESET).txt: $(CHECK_RESET).sha
	mkdir -p $(CHECK_RESET)
	$(PYTHON) checks/reset_bench.py --netlist $(CHECK_TOP_NETLIST) --top adair_xtc --clock clk:1 s_axi_aclk:2 \
	  --reset rst_n s_axi_aresetn --check $(CHECK_RESET_OUTPUTS) --drive tx_in_valid -o $(CHECK_RESET)/bench.sv
	printf '%s\n' $(CHECK_TOP_DIR)/cells.v $(CHECK_SRAM_MODELS) $(CHECK_NETLISTS) $(CHECK_RESET)/bench.sv > $(CHECK_RESET)/files.f
	$(call run_bench,$(CHECK_RESET)/files.f,reset_tb,$(CHECK_RESET).log,reset simulation: PASS)

# SLVT share of each level's own cells
CHECK_SLVT_LIMIT = 35

$(eval $(call check_stage,$(CHECK_TILE_DIR)/slvt_share.sha,$(CHECK_TILE_DEF) checks/slvt_share.py checks/netlist.py))
$(CHECK_TILE_DIR)/slvt_share.txt: $(CHECK_TILE_DIR)/slvt_share.sha
	$(PYTHON) checks/slvt_share.py --level xtc_tile --limit $(CHECK_SLVT_LIMIT) $(CHECK_TILE_DEF) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(eval $(call check_stage,$(CHECK_TOP_DIR)/slvt_share.sha,$(CHECK_TOP_DEF) checks/slvt_share.py checks/netlist.py))
$(CHECK_TOP_DIR)/slvt_share.txt: $(CHECK_TOP_DIR)/slvt_share.sha
	$(PYTHON) checks/slvt_share.py --level adair_xtc --limit $(CHECK_SLVT_LIMIT) $(CHECK_TOP_DEF) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Outline, channels, macro orientation, pass-through sites, pin sides, signal
# layers and scan chain clocks of the top. With CHECK_STAGE=floorplan it reads
# the floorplan, which has no sites or chains yet, and says what it left out.
CHECK_TOP_LAYOUT = $(PYTHON) checks/top_layout.py --die 500 165 --tile xtc_tile --tiles $(CHECK_TILES) --channel 10 \
  --srams $(SRAMS) --middle 50 --top-signal-layer M7 --clock clk --chain-clock 72:s_axi_aclk
ifeq ($(CHECK_STAGE),floorplan)
CHECK_TOP_LAYOUT_DEF = $(CHECK_TOP_DIR)/floorplan.def
CHECK_TOP_LAYOUT_SITES =
CHECK_TOP_LAYOUT_CHAINS =
else
CHECK_TOP_LAYOUT_DEF = $(CHECK_TOP_DEF)
CHECK_TOP_LAYOUT_SITES = $(TOP_DIR)/pass_through_sites.txt
CHECK_TOP_LAYOUT_CHAINS = $(TOP_DIR)/scan_chains.txt
endif
$(eval $(call check_stage,$(CHECK_TOP_DIR)/top_layout.sha,$(CHECK_TOP_LAYOUT_DEF) $(CHECK_TOP_LAYOUT_SITES) \
  $(CHECK_TOP_LAYOUT_CHAINS) $(TOP_TILE_LEF) checks/top_layout.py checks/layout_check.py))
$(CHECK_TOP_DIR)/top_layout.txt: $(CHECK_TOP_DIR)/top_layout.sha
	$(CHECK_TOP_LAYOUT) --def $(CHECK_TOP_LAYOUT_DEF) --lef $(call kit_lefs,$(CHECK_VTS)) $(SRAM_LEFS) $(TOP_TILE_LEF) \
	  $(addprefix --sites ,$(CHECK_TOP_LAYOUT_SITES)) $(addprefix --chains ,$(CHECK_TOP_LAYOUT_CHAINS)) \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(eval $(call check_stage,$(CHECK_TOP_DIR)/floorplan_def.sha,$(TOP_DIR)/1_floorplan.odb checks/write_def.tcl))
$(CHECK_TOP_DIR)/floorplan.def: $(CHECK_TOP_DIR)/floorplan_def.sha
	IN_DB=$(TOP_DIR)/1_floorplan.odb OUT_DEF=$@ $(PNR_RUN) checks/write_def.tcl > $(CHECK_TOP_DIR)/floorplan_def.log 2>&1 \
	  || { tail -n 20 $(CHECK_TOP_DIR)/floorplan_def.log; exit 1; }

# CI builds the top's floorplan stage alone, on the tile's placed abstract and
# into a folder of its own, and runs the layout check on it.
CHECK_CI_FLOORPLAN_DIR = $(CI_DIR)/top_floorplan
top_floorplan_check: $(TOP_NETLIST) $(TILE_PLACED_DIR)/xtc_tile.lef $(TILE_PLACED_DIR)/xtc_tile_ss.lib
	$(MAKE) --no-print-directory TOP_DIR=$(CHECK_CI_FLOORPLAN_DIR) TOP_NETLIST=$(TOP_NETLIST) \
	  TOP_TILE_LEF=$(TILE_PLACED_DIR)/xtc_tile.lef TOP_TILE_LIB=$(TILE_PLACED_DIR)/xtc_tile_ss.lib \
	  CHECK_STAGE=floorplan top_layout

# Flat timing of the top with every tile's netlist and parasitics in place.
# It runs on the routed levels (FINAL) or on the placed ones (PLACED), whose
# parasitics are estimated and whose clocks are still ideal. Hold is not
# repaired before the clock trees, so it fails on the placed levels. A SPEF
# name holds % for the corner.
FLAT_CORNERS = ss ff
FLAT_MODES = $(ALL_MODES)
FLAT_FINAL_TOP_NETLIST = $(TOP_DIR)/final.v
FLAT_FINAL_TILE_NETLIST = $(TILE_DIR)/final.v
FLAT_FINAL_TOP_SPEF = $(TOP_DIR)/adair_xtc_%.spef
FLAT_FINAL_TILE_SPEF = $(TILE_DIR)/xtc_tile_%.spef
FLAT_FINAL_PROPAGATED = 1
FLAT_PLACED_TOP_NETLIST = $(CHECK_TOP_DIR)/placed.v
FLAT_PLACED_TILE_NETLIST = $(CHECK_TILE_DIR)/placed.v
FLAT_PLACED_TOP_SPEF = $(CHECK_TOP_DIR)/placed.spef
FLAT_PLACED_TILE_SPEF = $(CHECK_TILE_DIR)/placed.spef
FLAT_PLACED_PROPAGATED = 0

# Each corner runs in a session of its own, because a SPEF read for one of
# several corners drops what that corner had read before.
# $(call flat_rule,NAME,SET,MODE,CORNER)
define flat_rule
$(call check_stage,$(CHECK_TOP_DIR)/$(1)_$(3)_$(4).sha,$(FLAT_$(2)_TOP_NETLIST) $(subst %,$(4),$(FLAT_$(2)_TOP_SPEF)) \
  $(FLAT_$(2)_TILE_NETLIST) $(subst %,$(4),$(FLAT_$(2)_TILE_SPEF)) constraints/adair_xtc.$(3).sdc \
  constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) checks/flat_timing.tcl)
$(CHECK_TOP_DIR)/$(1)_$(3)_$(4).txt: $(CHECK_TOP_DIR)/$(1)_$(3)_$(4).sha
	mkdir -p $(CHECK_TOP_DIR)/$(1)
	FLOW_HOME=$(FLOW_HOME) CORNER=$(4) KIT_VTS='$(CHECK_VTS)' MACRO_LIBS='$(SRAM_LIBS)' TOP=adair_xtc BLOCK=xtc_tile \
	  TOP_NETLIST=$(FLAT_$(2)_TOP_NETLIST) TOP_SPEF=$(subst %,$(4),$(FLAT_$(2)_TOP_SPEF)) \
	  BLOCK_NETLIST=$(FLAT_$(2)_TILE_NETLIST) BLOCK_SPEF=$(subst %,$(4),$(FLAT_$(2)_TILE_SPEF)) \
	  SDC_FILE=constraints/adair_xtc.$(3).sdc MODE=$(3) PROPAGATED=$(FLAT_$(2)_PROPAGATED) REPORT_DIR=$(CHECK_TOP_DIR)/$(1) \
	  $(STA) -threads $(THREADS) -no_splash -exit checks/flat_timing.tcl > $(CHECK_TOP_DIR)/$(1)_$(3)_$(4).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|slack) |^flat timing' $(CHECK_TOP_DIR)/$(1)_$(3)_$(4).log > $$@.new; cat $$@.new; \
	  if [ $$$$status = 0 ] && $(call flat_parsed,$(3),$$@.new); then mv $$@.new $$@; else exit 1; fi
endef

# A session passes only with its worst setup and hold slack on one line that
# the records can quote. $(call flat_parsed,MODE,FILE)
flat_parsed = { grep -qE '^slack $(1) at [A-Z]+: setup -?[0-9]+\.[0-9] ps, hold -?[0-9]+\.[0-9] ps' $(2) || \
  { echo "FAIL flat timing: no setup and hold slack of $(1) in $(2)"; false; }; }

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,flat_timing,FINAL,$(mode),$(corner)))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,flat_placed,PLACED,$(mode),$(corner)))))

# The derate on paths out of and into the tiles at the top: the top's
# netlist and parasitics of a corner with the tile's timing views, as
# sign-off reads them, one session a mode and corner. Out of a tile, the
# tile's arc must be derated once by the margin's 5%; into a tile, the view's
# check arcs, which hold the tile's own derate, must not be derated again.
DERATE_MODES = func func_1200
DERATE_CORNERS = SS TT FF
DERATE_LATE = 1.05
DERATE_EARLY = 0.95
DERATE_RUNS = $(foreach mode,$(DERATE_MODES),$(foreach corner,$(DERATE_CORNERS),$(mode)_$(call lc,$(corner))))
# $(call derate_rule,MODE,CORNER)
define derate_rule
$(call check_stage,$(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).sha,$(TOP_DIR)/final.v \
  $(TOP_DIR)/adair_xtc_$(call lc,$(2)).spef $(TILE_DIR)/xtc_tile_$(call lc,$(2)).lib constraints/adair_xtc.$(1).sdc \
  constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) checks/tile_derate.tcl)
$(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).txt: $(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).sha
	mkdir -p $(CHECK_TOP_DIR)
	LIBS='$$(call corner_libs,$(2),$(CHECK_VTS)) $(SRAM_LIBS) $(TILE_DIR)/xtc_tile_$(call lc,$(2)).lib' \
	  NETLISTS=$(TOP_DIR)/final.v SPEFS=$(TOP_DIR)/adair_xtc_$(call lc,$(2)).spef TOP=adair_xtc BLOCK=xtc_tile \
	  SDC_FILE=constraints/adair_xtc.$(1).sdc LABEL='$(1) at $(2)' LATE=$(DERATE_LATE) EARLY=$(DERATE_EARLY) \
	  OUT_REPORT=$(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).rpt \
	  $(STA) -threads $(THREADS) -no_splash -exit checks/tile_derate.tcl > $(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) |^derate ' $(CHECK_TOP_DIR)/tile_derate_$(1)_$(call lc,$(2)).log > $$@.new; cat $$@.new; \
	  if [ $$$$status = 0 ] && grep -q '^derate $(1) at $(2): PASS$$$$' $$@.new; then mv $$@.new $$@; else exit 1; fi
endef
$(foreach mode,$(DERATE_MODES),$(foreach corner,$(DERATE_CORNERS),$(eval $(call derate_rule,$(mode),$(corner)))))

# Sign-off's DRC deck runs on a drawn fifth of the top's windows. Three more
# draws with other seeds run on the same GDS, each in a folder of its own,
# and the table gives every draw's markers and the union of the windows,
# against the digest of the GDS that each run must have read.
TOP_DRC_NAME = adair_xtc_1200
TOP_DRC_SEEDS = 1 2 3
TOP_DRC_CORES = 3
TOP_DRC_RUNS = build/signoff/$(TOP_DRC_NAME) $(foreach seed,$(TOP_DRC_SEEDS),build/signoff/$(TOP_DRC_NAME)_drc_seed$(seed))
top_drc_draws: $(foreach seed,$(TOP_DRC_SEEDS),top_drc_draw_$(seed))
	mkdir -p $(CHECK_TOP_DIR)
	$(TOP_GDS_PYTHON) checks/drc_windows.py --die $(TOP_FINAL_DEF) --gds $(TOP_DIR)/final.gds $(TOP_DRC_RUNS) \
	  > $(CHECK_TOP_DIR)/drc_draws.txt.new || { cat $(CHECK_TOP_DIR)/drc_draws.txt.new; exit 1; }
	mv $(CHECK_TOP_DIR)/drc_draws.txt.new $(CHECK_TOP_DIR)/drc_draws.txt
	cat $(CHECK_TOP_DIR)/drc_draws.txt

top_drc_draw_%:
	$(SIGNOFF) run signoff/$(TOP_DRC_NAME).toml --only drc --seed $* -j $(TOP_DRC_CORES) \
	  --out build/signoff/$(TOP_DRC_NAME)_drc_seed$*

# The tables of the release record, from sign-off's own reports of the four
# configurations.
release_tables:
	$(PYTHON) checks/release_tables.py $(foreach name,$(SIGNOFF_TILE) $(SIGNOFF_TOP),build/signoff/$(name)) \
	  > build/signoff/release_tables.txt.new || { cat build/signoff/release_tables.txt.new; exit 1; }
	mv build/signoff/release_tables.txt.new build/signoff/release_tables.txt
	cat build/signoff/release_tables.txt

.PHONY: scan_shift scan_shift_tile scan_shift_top reset_sim slvt_share top_layout top_floorplan_check flat_timing \
  flat_timing_placed tile_derate checks top_drc_draws release_tables
scan_shift_tile: $(CHECK_TILE_SCAN).txt
scan_shift_top: $(CHECK_TOP_SCAN).txt
scan_shift: scan_shift_tile scan_shift_top
reset_sim: $(CHECK_RESET).txt
slvt_share: $(CHECK_TILE_DIR)/slvt_share.txt $(CHECK_TOP_DIR)/slvt_share.txt
top_layout: $(CHECK_TOP_DIR)/top_layout.txt
flat_timing: $(foreach run,$(FLAT_RUNS),$(CHECK_TOP_DIR)/flat_timing_$(run).txt)
tile_derate: $(foreach run,$(DERATE_RUNS),$(CHECK_TOP_DIR)/tile_derate_$(run).txt)
flat_timing_placed: $(foreach run,$(FLAT_RUNS),$(CHECK_TOP_DIR)/flat_placed_$(run).txt)
# the tile's floorplan, scan and scripted-register check on the stage's DEF
CHECK_TILE_LAYOUT = $(if $(filter final,$(CHECK_STAGE)),tile_final_check,tile_check)
checks: scan_shift reset_sim slvt_share top_layout flat_timing tile_derate $(CHECK_TILE_LAYOUT)

# Each check must be seen to fail on its bad case, on the item that the case
# breaks and on no other.
CHECK_BAD_SCAN = $(CHECK_BAD_DIR)/scan_shift
scan_shift_bad:
	mkdir -p $(CHECK_BAD_SCAN)
	$(PYTHON) checks/cell_models.py --netlist tests/cases/scan_broken.v --lib $(CHECK_LIBS) -o $(CHECK_BAD_SCAN)/cells.v
	$(PYTHON) checks/scan_bench.py --netlist tests/cases/scan_broken.v --top scan_case \
	  --chains tests/cases/scan_broken.chains --clock clk -o $(CHECK_BAD_SCAN)/bench.sv
	printf '%s\n' $(CHECK_BAD_SCAN)/cells.v tests/cases/scan_broken.v $(CHECK_BAD_SCAN)/bench.sv > $(CHECK_BAD_SCAN)/files.f
	! $(call sim_run,$(CHECK_BAD_SCAN)/files.f,scan_shift_tb) > $(CHECK_BAD_SCAN).log 2>&1
	grep -E '^(PASS|FAIL) |^scan shift: ' $(CHECK_BAD_SCAN).log
	grep -q '^FAIL chain 1: 3 flops listed, output known after 2 shifts' $(CHECK_BAD_SCAN).log
	grep -q '^PASS chain 0: ' $(CHECK_BAD_SCAN).log
	grep -q '^scan shift: FAIL, 1 of 2 chains' $(CHECK_BAD_SCAN).log

CHECK_BAD_RESET = $(CHECK_BAD_DIR)/reset_sim
reset_sim_bad:
	mkdir -p $(CHECK_BAD_RESET)
	$(PYTHON) checks/cell_models.py --netlist tests/cases/reset_unknown.v --lib $(CHECK_LIBS) -o $(CHECK_BAD_RESET)/cells.v
	$(PYTHON) checks/reset_bench.py --netlist tests/cases/reset_unknown.v --top reset_case --clock clk:1 s_axi_aclk:2 \
	  --reset rst_n s_axi_aresetn --check sym_out_valid:1 s_axi_rvalid:1 -o $(CHECK_BAD_RESET)/bench.sv
	printf '%s\n' $(CHECK_BAD_RESET)/cells.v tests/cases/reset_unknown.v $(CHECK_BAD_RESET)/bench.sv > $(CHECK_BAD_RESET)/files.f
	! $(call sim_run,$(CHECK_BAD_RESET)/files.f,reset_tb) > $(CHECK_BAD_RESET).log 2>&1
	grep -E '^(PASS|FAIL) |^reset simulation: ' $(CHECK_BAD_RESET).log
	grep -q '^FAIL s_axi_rvalid: unknown after 32 of the edges 1 to 32' $(CHECK_BAD_RESET).log
	grep -q '^PASS sym_out_valid: ' $(CHECK_BAD_RESET).log

# a pass-through whose second stage feeds its own output back, so that
# tx_out_valid stays unknown while tx_in_valid is driven
CHECK_BAD_RESET_PASS = $(CHECK_BAD_DIR)/reset_sim_pass
reset_sim_pass_bad:
	mkdir -p $(CHECK_BAD_RESET_PASS)
	$(PYTHON) checks/cell_models.py --netlist tests/cases/reset_pass_unknown.v --lib $(CHECK_LIBS) \
	  -o $(CHECK_BAD_RESET_PASS)/cells.v
	$(PYTHON) checks/reset_bench.py --netlist tests/cases/reset_pass_unknown.v --top reset_pass_case \
	  --clock clk:1 s_axi_aclk:2 --reset rst_n s_axi_aresetn --check sym_out_valid:3 tx_out_valid:3 \
	  --drive tx_in_valid -o $(CHECK_BAD_RESET_PASS)/bench.sv
	printf '%s\n' $(CHECK_BAD_RESET_PASS)/cells.v tests/cases/reset_pass_unknown.v $(CHECK_BAD_RESET_PASS)/bench.sv \
	  > $(CHECK_BAD_RESET_PASS)/files.f
	! $(call sim_run,$(CHECK_BAD_RESET_PASS)/files.f,reset_tb) > $(CHECK_BAD_RESET_PASS).log 2>&1
	grep -E '^(PASS|FAIL) |^reset simulation: ' $(CHECK_BAD_RESET_PASS).log
	grep -q '^FAIL tx_out_valid: unknown after 30 of the edges 3 to 32, first after edge 3$$' \
	  $(CHECK_BAD_RESET_PASS).log
	grep -q '^PASS sym_out_valid: ' $(CHECK_BAD_RESET_PASS).log

slvt_share_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) checks/slvt_share.py --level slvt_case --limit $(CHECK_SLVT_LIMIT) tests/cases/slvt_heavy.def \
	  > $(CHECK_BAD_DIR)/slvt_share.txt
	cat $(CHECK_BAD_DIR)/slvt_share.txt
	grep -q '^FAIL SLVT share of slvt_case: 50.0% of 4 cells' $(CHECK_BAD_DIR)/slvt_share.txt

# one channel too wide, one SRAM turned away from its cells, one stage
# register two rows off its site, a symbol pin under the wrong tile and a
# register port pin below the memories, a net on M8, and a top chain with one
# flop on s_axi_aclk
top_layout_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(CHECK_TOP_LAYOUT) --def tests/cases/top_layout_bad.def --sites tests/cases/top_layout_bad.sites \
	  --chains tests/cases/top_layout_bad.chains --lef $(call kit_lefs,RVT) $(SRAM_LEFS) tests/cases/top_layout_bad.lef \
	  > $(CHECK_BAD_DIR)/top_layout.txt
	cat $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^PASS die: ' $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL channels: channel 6 is 12.436 um$$' $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL macro orientation: u_deskew.gen_fifo\\\[1\\\][^;]*$$' $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL pass-through sites: u_pass_through.stage2_q\[0\]' $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL pin sides: s_axi_rdata\[0\] at y 120.948 um, below .*; sym_in_data\[50\] at x 61.000 um, outside tile 1 ' \
	  $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL signal layers: net read_data_0_0 on M8$$' $(CHECK_BAD_DIR)/top_layout.txt
	grep -q '^FAIL scan chain clocks: chain 64 should run on clk: 3 on clk, 1 on s_axi_aclk$$' $(CHECK_BAD_DIR)/top_layout.txt
	test "$$(grep -c '^FAIL' $(CHECK_BAD_DIR)/top_layout.txt)" = 6
	# stage 1 at its site above the tiles leaves its channel, unless the
	# pass-through pins reach as high
	sed 's/( 144828 48870 )/( 144828 160650 )/' tests/cases/top_layout_bad.def > $(CHECK_BAD_DIR)/top_layout_high.def
	sed 's/\t48\.870\tMX$$/\t160.650\tMX/;3s/\t160\.650\tMX$$/\t48.870\tMX/' tests/cases/top_layout_bad.sites \
	  > $(CHECK_BAD_DIR)/top_layout_high.sites
	! $(CHECK_TOP_LAYOUT) --def $(CHECK_BAD_DIR)/top_layout_high.def --sites $(CHECK_BAD_DIR)/top_layout_high.sites \
	  --chains tests/cases/top_layout_bad.chains --lef $(call kit_lefs,RVT) $(SRAM_LEFS) tests/cases/top_layout_bad.lef \
	  > $(CHECK_BAD_DIR)/top_layout_high.txt
	grep '^FAIL pass-through sites' $(CHECK_BAD_DIR)/top_layout_high.txt
	grep -q '^FAIL pass-through sites: u_pass_through.stage1_q\[0\]$$_DFF_P_ leaves channel 1; ' \
	  $(CHECK_BAD_DIR)/top_layout_high.txt
	sed 's/FIXED ( \(0\|489888\) 48870 )/FIXED ( \1 160866 )/' $(CHECK_BAD_DIR)/top_layout_high.def \
	  > $(CHECK_BAD_DIR)/top_layout_high_pins.def
	! $(CHECK_TOP_LAYOUT) --def $(CHECK_BAD_DIR)/top_layout_high_pins.def --sites $(CHECK_BAD_DIR)/top_layout_high.sites \
	  --chains tests/cases/top_layout_bad.chains --lef $(call kit_lefs,RVT) $(SRAM_LEFS) tests/cases/top_layout_bad.lef \
	  > $(CHECK_BAD_DIR)/top_layout_high_pins.txt
	grep '^FAIL pass-through sites' $(CHECK_BAD_DIR)/top_layout_high_pins.txt
	grep -q '^FAIL pass-through sites: u_pass_through.stage2_q\[0\]' $(CHECK_BAD_DIR)/top_layout_high_pins.txt

# A pass-through net runs on M5 from one stage register to the other, beside
# two that leave M6 only for their pins. The layer check of the routing
# stages must fail on that net alone.
CHECK_BAD_PASS = $(CHECK_BAD_DIR)/pass_layers.log
pass_layers_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! LEFS='$(call kit_lefs,RVT)' IN_DEF=tests/cases/pass_layers_bad.def \
	  PASS_LAYERS='$(TOP_PASS_BOTTOM_LAYER) $(TOP_PASS_TOP_LAYER)' $(PNR_RUN) checks/pass_layers.tcl > $(CHECK_BAD_PASS) 2>&1
	grep -E '^pass|pass-through wire' $(CHECK_BAD_PASS)
	grep -q '^pass-through layers: 3 nets, ' $(CHECK_BAD_PASS)
	grep -q '^pass_stage_0 on M5 at (5.311, 10.118), 24.973 um from its nearest pin$$' $(CHECK_BAD_PASS)
	grep -q ' 1 pass-through wire shapes off M6 and M7 beyond 3.0 um of a pin' $(CHECK_BAD_PASS)

# The committed bump list was written before the VSS straps moved 2 um west.
power_sources_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) flow/top/power_sources.py --def tests/cases/power_sources_bad.def --pitch $(TOP_BUMP_PITCH) \
	  --size $(TOP_BUMP_SIZE) --layer M9 --config tests/cases/power_sources_stale.toml \
	  --out $(CHECK_BAD_DIR)/power_sources.toml > $(CHECK_BAD_DIR)/power_sources.txt
	cat $(CHECK_BAD_DIR)/power_sources.txt
	grep -q '^FAIL power sources: .* VSS: 48 of 48 committed points gone (first M9 12.000 31.500), 64 of 64 new' \
	  $(CHECK_BAD_DIR)/power_sources.txt
	! grep -q 'VDD:' $(CHECK_BAD_DIR)/power_sources.txt

# Two copies of a small block, each with a clock gate, a register behind it
# and a small SRAM view, passed through the check with one fault at a time: a
# 30 ps clock, the block's SPEF missing, the top's SPEF given for the block's,
# one loaded net left out of the block's SPEF, an output without a delay, an
# SRAM view without a check on one input, the clock gates' enables held low,
# and no clock, which leaves no slack to parse. Without a fault
# (tests/cases/flat_timing.sdc at 300 ps) every item passes.
# $(call flat_case,NAME,BLOCK_SPEF,SDC,SRAM_VIEW) must fail; it lists its items.
CHECK_BAD_FLAT = $(CHECK_BAD_DIR)/flat_timing
flat_case = ! FLOW_HOME=$(FLOW_HOME) CORNER=ss KIT_VTS=RVT MACRO_LIBS=tests/cases/$(4) TOP=flat_case BLOCK=flat_block \
  TOP_NETLIST=tests/cases/flat_timing_top.v TOP_SPEF=tests/cases/flat_timing_top.spef \
  BLOCK_NETLIST=tests/cases/flat_timing_block.v BLOCK_SPEF=tests/cases/$(2) \
  SDC_FILE=tests/cases/$(3) MODE=case PROPAGATED=1 REPORT_DIR=$(CHECK_BAD_FLAT) \
  $(STA) -threads $(THREADS) -no_splash -exit checks/flat_timing.tcl > $(CHECK_BAD_FLAT)_$(1).log 2>&1 && \
  grep -E '^(PASS|FAIL) |^flat timing' $(CHECK_BAD_FLAT)_$(1).log
flat_fails = test "$$(grep -c '^FAIL' $(CHECK_BAD_FLAT)_$(1).log)" = $(2)
flat_timing_bad:
	mkdir -p $(CHECK_BAD_FLAT)
	$(call flat_case,slow,flat_timing_block.spef,flat_timing_slow.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case setup at SS: worst slack -' $(CHECK_BAD_FLAT)_slow.log
	grep -q '^PASS case clock gates at SS: 2 gates in 2 instances of flat_block, 2 registers' $(CHECK_BAD_FLAT)_slow.log
	$(call flat_fails,slow,1)
	$(call flat_case,missing,no_such_block.spef,flat_timing.sdc,flat_timing_memory.lib)
	grep -q '^FAIL flat timing: tests/cases/no_such_block.spef is missing' $(CHECK_BAD_FLAT)_missing.log
	$(call flat_case,names,flat_timing_top.spef,flat_timing.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case parasitics at SS: 15 loaded nets have no or partial parasitics' $(CHECK_BAD_FLAT)_names.log
	$(call flat_fails,names,1)
	$(call flat_case,partial,flat_timing_block_partial.spef,flat_timing.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case parasitics at SS: 2 loaded nets .*gen_block\\\[0\\\].u_block/gate_buffer/Y' \
	  $(CHECK_BAD_FLAT)_partial.log
	$(call flat_fails,partial,1)
	$(call flat_case,output,flat_timing_block.spef,flat_timing_unconstrained.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case unconstrained endpoints at SS: 1 of 13, such as data_out$$' $(CHECK_BAD_FLAT)_output.log
	grep -q '^FAIL case endpoint count at SS: 12 timed by the timer, 13 in the netlists .* such as data_out$$' \
	  $(CHECK_BAD_FLAT)_output.log
	$(call flat_fails,output,2)
	$(call flat_case,view,flat_timing_block.spef,flat_timing.sdc,flat_timing_memory_unchecked.lib)
	grep -q '^FAIL case unconstrained endpoints at SS: 2 of 13, such as gen_block\[0\].u_block/memory/mask' \
	  $(CHECK_BAD_FLAT)_view.log
	grep -q '^FAIL case endpoint count at SS: 11 timed by the timer, 13 in the netlists' $(CHECK_BAD_FLAT)_view.log
	$(call flat_fails,view,2)
	$(call flat_case,gates,flat_timing_block.spef,flat_timing_gate_held.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case clock gates at SS: 2 faults, such as gen_block\[0\].u_block/gated_q/CLK sees no clock' \
	  $(CHECK_BAD_FLAT)_gates.log
	grep -q '^FAIL case unconstrained endpoints at SS: 2 of 13, such as gen_block\[0\].u_block/gated_q/D' \
	  $(CHECK_BAD_FLAT)_gates.log
	$(call flat_fails,gates,3)
	$(call flat_case,unclocked,flat_timing_block.spef,flat_timing_unclocked.sdc,flat_timing_memory.lib)
	grep -q '^FAIL case setup at SS: no path timed' $(CHECK_BAD_FLAT)_unclocked.log
	grep -q '^slack case at SS: setup none ps, hold none ps$$' $(CHECK_BAD_FLAT)_unclocked.log
	! $(call flat_parsed,case,$(CHECK_BAD_FLAT)_unclocked.log)

# The small block's view under a parent, with the 5% derate as the design
# has it (passes), with the block's delay arcs held at 1.0 (fails on the two
# paths out of it), and with the check arcs derated again (fails on the two
# paths into it).
DERATE_CASE_LIBS = $(call corner_libs,SS,RVT) tests/cases/readback_setup_short.lib
derate_case = LIBS='$(DERATE_CASE_LIBS)' NETLISTS=tests/cases/derate_case.v SPEFS= TOP=derate_case BLOCK=readback_block \
  SDC_FILE=tests/cases/$(1).sdc LABEL=case LATE=$(DERATE_LATE) EARLY=$(DERATE_EARLY) OUT_REPORT=$(CHECK_BAD_DIR)/$(1).rpt \
  $(STA) -threads $(THREADS) -no_splash -exit checks/tile_derate.tcl > $(CHECK_BAD_DIR)/$(1).log 2>&1
tile_derate_bad:
	mkdir -p $(CHECK_BAD_DIR)
	$(call derate_case,derate_case)
	grep -q '^derate case: PASS$$' $(CHECK_BAD_DIR)/derate_case.log
	! $(call derate_case,derate_case_undone)
	grep -E '^(PASS|FAIL) ' $(CHECK_BAD_DIR)/derate_case_undone.log
	grep -q '^FAIL derate case setup out of readback_block .* ratio 1.0000 for 1.05$$' $(CHECK_BAD_DIR)/derate_case_undone.log
	grep -q '^FAIL derate case hold out of readback_block .* ratio 1.0000 for 0.95$$' $(CHECK_BAD_DIR)/derate_case_undone.log
	test "$$(grep -c '^FAIL' $(CHECK_BAD_DIR)/derate_case_undone.log)" = 2
	! $(call derate_case,derate_case_checks)
	grep -E '^(PASS|FAIL) ' $(CHECK_BAD_DIR)/derate_case_checks.log
	grep -q '^FAIL derate case setup into readback_block ' $(CHECK_BAD_DIR)/derate_case_checks.log
	grep -q '^FAIL derate case hold into readback_block ' $(CHECK_BAD_DIR)/derate_case_checks.log
	test "$$(grep -c '^FAIL' $(CHECK_BAD_DIR)/derate_case_checks.log)" = 2

# a run that read another GDS than the one given
drc_windows_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(TOP_GDS_PYTHON) checks/drc_windows.py --die tests/cases/power_sources_bad.def \
	  --gds tests/cases/power_sources_bad.def tests/cases/drc_windows_run > $(CHECK_BAD_DIR)/drc_windows.txt 2>&1
	cat $(CHECK_BAD_DIR)/drc_windows.txt
	grep -q '^FAIL drc windows: tests/cases/drc_windows_run read tests/cases/power_sources_bad.def with sha256 0000' \
	  $(CHECK_BAD_DIR)/drc_windows.txt

# a derated view that has lost one of the plain view's check arcs
lib_merge_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) flow/common/lib_merge.py --delays tests/cases/lib_merge_delays.lib \
	  --checks tests/cases/lib_merge_checks_bad.lib -o $(CHECK_BAD_DIR)/lib_merge.lib > $(CHECK_BAD_DIR)/lib_merge.txt
	cat $(CHECK_BAD_DIR)/lib_merge.txt
	grep -q '^FAIL timing view merge: 1 check arcs in one view only, such as data_in clk hold_rising 1$$' \
	  $(CHECK_BAD_DIR)/lib_merge.txt

# a report without figures
release_tables_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) checks/release_tables.py tests/cases/drc_windows_run > $(CHECK_BAD_DIR)/release_tables.txt
	grep -q '^FAIL release tables: tests/cases/drc_windows_run/report.json has no figures$$' $(CHECK_BAD_DIR)/release_tables.txt

# The top's classes: the good case first, then a folder without its FF table
# and a table with a short slack row.
CHECK_BAD_CLASSES = $(CHECK_BAD_DIR)/path_classes_top
path_classes_top_bad:
	mkdir -p $(CHECK_BAD_CLASSES)
	$(PYTHON) checks/path_classes.py top --signoff tests/cases/path_classes_top -o $(CHECK_BAD_CLASSES)/good.tsv \
	  > $(CHECK_BAD_CLASSES)/good.txt
	grep -qP '^setup SS\tpass-through, west pin to stage 1\t-12\.0\ttx_in_data\[0\]\t' $(CHECK_BAD_CLASSES)/good.tsv
	grep -qP '^hold FF\tpass-through, stage 1 to stage 2\t4\.0\t' $(CHECK_BAD_CLASSES)/good.tsv
	! $(PYTHON) checks/path_classes.py top --signoff tests/cases/path_classes_good -o $(CHECK_BAD_CLASSES)/no_ff.tsv \
	  > $(CHECK_BAD_CLASSES)/no_ff.txt
	grep -q '^FAIL path classes: tests/cases/path_classes_good/timing/func/FF/sta.tsv is missing$$' \
	  $(CHECK_BAD_CLASSES)/no_ff.txt
	! $(PYTHON) checks/path_classes.py top --signoff tests/cases/path_classes_unparsed \
	  -o $(CHECK_BAD_CLASSES)/unparsed.tsv > $(CHECK_BAD_CLASSES)/unparsed.txt
	grep -q '^FAIL path classes: .*SS/sta.tsv:7: a slack row has 6 fields' $(CHECK_BAD_CLASSES)/unparsed.txt
	cat $(CHECK_BAD_CLASSES)/no_ff.txt $(CHECK_BAD_CLASSES)/unparsed.txt

.PHONY: path_classes_top_bad
checks_bad: path_classes_top_bad

.PHONY: scan_shift_bad reset_sim_bad reset_sim_pass_bad slvt_share_bad top_layout_bad pass_layers_bad power_sources_bad \
  flat_timing_bad drc_windows_bad lib_merge_bad release_tables_bad tile_derate_bad checks_bad
checks_bad: scan_shift_bad reset_sim_bad reset_sim_pass_bad slvt_share_bad top_layout_bad pass_layers_bad power_sources_bad \
  spare_check_bad pass_sites_bad \
  flat_timing_bad drc_windows_bad lib_merge_bad release_tables_bad tile_derate_bad tile_check_bad equiv_bad readback_bad

# Hold buffers on each pass-through segment, of this top and of release 2.0's
# (checks/power.mk rebuilds 2.0's layouts). A netlist without the segments,
# such as the tile's, fails the script.
.PHONY: pass_hold_buffers
pass_hold_buffers: $(TOP_DIR)/final.v
	$(PYTHON) checks/pass_hold_buffers.py --netlist $(TOP_DIR)/final.v
	$(PYTHON) checks/pass_hold_buffers.py --netlist $(POWER20_BUILD)/adair_xtc/final.v
