TOP_DIR = build/adair_xtc
TOP_NETLIST = $(TOP_DIR)/synth.v
TOP_SDC = constraints/adair_xtc.$(FLOW_MODE).sdc
TOP_TILE_LEF ?= $(TILE_DIR)/xtc_tile.lef
TOP_TILE_LIB ?= $(TILE_DIR)/xtc_tile_ss.lib
TOP_TILE_FAST_LIB ?= $(TILE_DIR)/xtc_tile_ff.lib
TOP_TILE_GDS ?= $(TILE_DIR)/final.gds
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# kit and macros
TOP_KIT_VTS = RVT LVT
TOP_KIT_CORNER = SS
TOP_SRAMS = fakeregfile_64x64 fakeram7_256x32 fakeram_256x128
TOP_EXTRA_LEFS = $(foreach sram,$(TOP_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(TOP_TILE_LEF)
TOP_EXTRA_LIBS = $(foreach sram,$(TOP_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib) $(TOP_TILE_LIB)
TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_THREADS = $(THREADS)

# floorplan
TOP_PLACE_SITE = asap7sc7p5t
TOP_TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TOP_CORE_MARGIN = 1.08
TOP_CHANNEL_WIDTH = 10
TOP_WEST_COLUMN = 40
TOP_EAST_MARGIN = 12
# The north margin takes the 4.32 um by which the 3.0 tile is lower than
# 2.0's, so that the tiles stand where 2.0 has them and the top keeps 2.0's
# outline.
TOP_NORTH_MARGIN = 8.64
TOP_STRIP_ROWS_MARGIN = 9
TOP_MACRO_HALO = 2.16
TOP_MIN_ROUTING_LAYER = M2
TOP_MIN_CLK_ROUTING_LAYER = M4
TOP_MAX_ROUTING_LAYER = M7

# pass-through, channel k lying between tiles k and k+1
TOP_PASS_FIRST_CHANNEL = 1
TOP_PASS_SECOND_CHANNEL = 6
# The master of the repeater in each channel that holds one. Between the
# stages an INVx2 pair stands in every other channel, and an INVx2 spends
# about a sixth of the internal energy of a BUFx4. The west segment keeps
# its BUFx4 pair. An inverter pair there is faster at FF and put stage 1 at
# -9 ps of hold before repair, and a BUFx2 pair drew 792 hold buffers onto
# the segment against 530 with BUFx4, which cost more than it saved.
TOP_PASS_REPEATERS = west BUFx4_ASAP7_75t_R 0 BUFx4_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 4 INVx2_ASAP7_75t_R

# placement
TOP_PLACE_DENSITY = 0.60

# spare cells, about 1.3% of the top's cells in nine groups
TOP_SPARE_CELLS = SDFHx1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 6 \
  NOR2x1_ASAP7_75t_R 8 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2
TOP_SPARE_TIE = TIELOx1_ASAP7_75t_R
TOP_SPARE_TIE_FANOUT = 16

# scan
TOP_CORE_CHAINS = 64 65 66 67 68 69 70 71
TOP_AXI_CHAINS = 72
TOP_SCAN_CHAIN_MAX_LENGTH = 600
TOP_SCAN_TAP_BUFFER = BUFx2_ASAP7_75t_R
TOP_SCAN_TAP_DISTANCE = 10

# $(call top_settings,FILE,VARIABLES) writes the variables without their
# TOP_ prefix, and rewrites FILE only when a value changes
define top_settings
$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),"export $(name:TOP_%=%)='$($(name))'") > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
endef

# $(call top_stage,STAGE,INPUTS,SETTINGS) stamps a stage's inputs and settings
define top_stage
$(call top_settings,$(TOP_DIR)/stamps/$(1).env,$(3))
$(call content_stamp,$(TOP_DIR)/stamps/$(1).sha,$(2) $(TOP_DIR)/stamps/$(1).env)
$(TOP_DIR)/stamps/$(1).sha: $(2) $(TOP_DIR)/stamps/$(1).env
endef

# $(call top_run,STAGE,SCRIPT,ENVIRONMENT[,LOG]) runs a stage with its settings
top_run = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
  (. ./$(TOP_DIR)/stamps/$(1).env && $(3) $(PNR_RUN) $(2)) > $(TOP_DIR)/logs/$(or $(4),$(1)).log 2>&1 \
  || { tail -n 40 $(TOP_DIR)/logs/$(or $(4),$(1)).log; exit 1; }

TOP_KIT = TOP_KIT_VTS TOP_KIT_CORNER TOP_EXTRA_LEFS TOP_EXTRA_LIBS TOP_THREADS
TOP_LAYERS = TOP_MIN_ROUTING_LAYER TOP_MIN_CLK_ROUTING_LAYER TOP_MAX_ROUTING_LAYER
TOP_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_COMMON = flow/common/kit.tcl flow/common/stage_checks.tcl

# release 2.0's pins, so that the chip takes this top in place of 2.1's
TOP_PIN_TABLE = flow/top/pins_2.0.txt
$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_VIEWS) flow/top/floorplan.tcl flow/top/power_grid.tcl \
  flow/top/pins.tcl $(TOP_PIN_TABLE) $(TOP_COMMON), \
  $(TOP_KIT) $(TOP_LAYERS) TOP_PLACE_SITE TOP_TAP_CELL_NAME TOP_CORE_MARGIN TOP_CHANNEL_WIDTH \
  TOP_WEST_COLUMN TOP_EAST_MARGIN TOP_NORTH_MARGIN TOP_STRIP_ROWS_MARGIN TOP_MACRO_HALO TOP_PIN_TABLE))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	$(call top_run,floorplan,flow/top/floorplan.tcl,NETLIST=$(TOP_NETLIST) OUT_DB=$@)

$(eval $(call top_stage,scan_swap,$(TOP_DIR)/1_floorplan.odb flow/top/scan_swap.tcl \
  flow/common/scan_swap.tcl $(TOP_COMMON),$(TOP_KIT)))
$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/stamps/scan_swap.sha
	$(call top_run,scan_swap,flow/top/scan_swap.tcl,IN_DB=$(TOP_DIR)/1_floorplan.odb OUT_DB=$@)

$(eval $(call top_stage,pass_through,$(TOP_DIR)/2_scan_swap.odb flow/top/pass_through.tcl $(TOP_COMMON), \
  $(TOP_KIT) TOP_TAP_CELL_NAME TOP_MACRO_HALO TOP_PASS_FIRST_CHANNEL TOP_PASS_SECOND_CHANNEL TOP_PASS_REPEATERS))
$(TOP_DIR)/3_pass_through.odb $(TOP_DIR)/pass_through_sites.txt &: $(TOP_DIR)/stamps/pass_through.sha
	$(call top_run,pass_through,flow/top/pass_through.tcl,IN_DB=$(TOP_DIR)/2_scan_swap.odb \
	  OUT_DB=$(TOP_DIR)/3_pass_through.odb SITE_FILE=$(TOP_DIR)/pass_through_sites.txt)

$(eval $(call top_stage,global_place,$(TOP_DIR)/3_pass_through.odb $(TOP_SDC) constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) \
  flow/top/global_place.tcl $(TOP_COMMON), \
  $(TOP_KIT) $(TOP_LAYERS) TOP_DONT_USE_CELLS TOP_PLACE_DENSITY))
$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/stamps/global_place.sha
	$(call top_run,global_place,flow/top/global_place.tcl,IN_DB=$(TOP_DIR)/3_pass_through.odb \
	  SDC_FILE=$(TOP_SDC) OUT_DB=$@)

$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/4_global_place.odb flow/top/scan_stitch.tcl \
  flow/common/scan_stitch.tcl $(TOP_COMMON), \
  $(TOP_KIT) TOP_CORE_CHAINS TOP_AXI_CHAINS TOP_SCAN_CHAIN_MAX_LENGTH TOP_SCAN_TAP_BUFFER TOP_SCAN_TAP_DISTANCE))
$(TOP_DIR)/5_scan_stitch.odb $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/stamps/scan_stitch.sha
	$(call top_run,scan_stitch,flow/top/scan_stitch.tcl,IN_DB=$(TOP_DIR)/4_global_place.odb \
	  OUT_DB=$(TOP_DIR)/5_scan_stitch.odb CHAIN_FILE=$(TOP_DIR)/scan_chains.txt)

$(eval $(call top_stage,detail_place,$(TOP_DIR)/5_scan_stitch.odb $(TOP_SDC) constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) \
  flow/top/detail_place.tcl flow/top/spare_cells.tcl flow/top/report_place.tcl $(TOP_COMMON),$(TOP_KIT) TOP_DONT_USE_CELLS \
  TOP_SPARE_CELLS TOP_SPARE_TIE TOP_SPARE_TIE_FANOUT))
$(TOP_DIR)/6_detail_place.odb $(TOP_DIR)/6_detail_place.def &: $(TOP_DIR)/stamps/detail_place.sha
	$(call top_run,detail_place,flow/top/detail_place.tcl,IN_DB=$(TOP_DIR)/5_scan_stitch.odb \
	  SDC_FILE=$(TOP_SDC) OUT_DB=$(TOP_DIR)/6_detail_place.odb OUT_DEF=$(TOP_DIR)/6_detail_place.def \
	  REPORT_DIR=$(TOP_DIR)/reports)

$(TOP_DIR)/6_detail_place.png: $(TOP_DIR)/6_detail_place.def flow/top/picture.tcl
	KIT_VTS='$(TOP_KIT_VTS)' KIT_CORNER=$(TOP_KIT_CORNER) EXTRA_LEFS='$(TOP_EXTRA_LEFS)' IN_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: top_floorplan top_global_place top_place top_picture
top_floorplan: $(TOP_DIR)/1_floorplan.odb
top_global_place: $(TOP_DIR)/4_global_place.odb
top_place: $(TOP_DIR)/6_detail_place.def
top_picture: $(TOP_DIR)/6_detail_place.png

# clock tree
TOP_KIT_CORNERS = SS FF
TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
TOP_TILE_LIB_SS = $(TOP_TILE_LIB)
TOP_TILE_LIB_FF = $(TOP_TILE_FAST_LIB)
TOP_TILE_LIB_TT ?= $(TILE_DIR)/xtc_tile_tt.lib
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R
TOP_CLOCK_WIRE_LAYER = M5
TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
TOP_CTS_MAX_SKEW = 20
TOP_CTS_MAX_SLEW = 50
TOP_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# 2.16 um of halo and a 5.4 um pitch of M5 straps, so that the buffer sits
# between two straps rather than on a rail stub by the macro
TOP_SRAM_CLOCK_BUFFER_GAP = 8
TOP_AXI_DELAY_BUFFER = BUFx4_ASAP7_75t_L
TOP_AXI_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
# The trunk's spans are up to 111 um long, and BUFx16f reaches the tile pins
# about 20 ps sooner than the tree's BUFx12 at the slow corner.
TOP_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
TOP_CLOCK_TRUNK_OFFSET = 3
TOP_CLOCK_TAP_COLUMNS = 2
# The trunk's nets are routed on these layers alone, so that both halves
# of the trunk find the same wire and the tile pins stay balanced.
TOP_CLOCK_TRUNK_LAYERS = M6 M7
TOP_COLUMN_DELAY_BUFFER = BUFx4_ASAP7_75t_L
TOP_COLUMN_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
TOP_COLUMN_DELAY_LIMIT = 24
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 10

# routing
TOP_ROUTE_HOOKS = tools/route_hooks.tcl
TOP_PASS_BOTTOM_LAYER = M6
TOP_PASS_TOP_LAYER = M7
TOP_LAYER_ADJUSTMENTS =
TOP_ROUTE_THREADS = 8
TOP_ROUTE_SEED = 1
TOP_ECO_SETUP_MARGIN = 5
# Once extracted as sign-off extracts it, the flow reads the clock arrivals
# within 0.1 ps of sign-off. The margin covers the nets that the ECO stage
# routes again after its repair, which it times on estimates.
TOP_ECO_HOLD_MARGIN = 2
TOP_FILL_CELLS = $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(foreach vt,$(TOP_KIT_VTS),$(cell)_ASAP7_75t_$(vt:VT=)))
TOP_PHYSICAL_CELLS = $(TOP_FILL_CELLS) $(TOP_TAP_CELL_NAME)

# hand-off
TOP_VIEW_CORNERS = SS TT FF
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON ?= python3
TOP_KIT_DIR = $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS = $(foreach vt,$(TOP_KIT_VTS),$(TOP_KIT_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
TOP_CELL_GDS = $(foreach vt,$(TOP_KIT_VTS),$(TOP_KIT_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)
TOP_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(TOP_KIT_DIR)/lef/$(sram).lef)
TOP_BUMP_PITCH = 50
TOP_BUMP_SIZE = 16

TOP_ROUTE_KIT = TOP_KIT_VTS TOP_KIT_CORNERS TOP_SRAMS TOP_SRAM_LIBS TOP_TILE_LIB_SS TOP_TILE_LIB_FF \
  TOP_DONT_USE_CELLS TOP_THREADS
TOP_ROUTE_COMMON = flow/top/session.tcl flow/top/report_clocks.tcl flow/common/stage_checks.tcl \
  $(TOP_SDC) constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)

TOP_CTS_SCRIPT ?= flow/top/cts.tcl
$(eval $(call top_stage,cts,$(TOP_DIR)/6_detail_place.odb $(TOP_CTS_SCRIPT) flow/top/clock_trunk.tcl \
  $(TOP_ROUTE_COMMON), \
  $(TOP_ROUTE_KIT) TOP_PORT_BUFFER TOP_CLOCK_WIRE_LAYER TOP_CTS_BUFFERS TOP_CTS_ROOT_BUFFER TOP_CTS_MAX_SKEW \
  TOP_CTS_MAX_SLEW TOP_SRAM_CLOCK_BUFFER TOP_SRAM_CLOCK_BUFFER_GAP TOP_AXI_DELAY_BUFFER TOP_CLOCK_TRUNK_BUFFER \
  TOP_CLOCK_TRUNK_OFFSET TOP_CLOCK_TAP_COLUMNS TOP_COLUMN_DELAY_BUFFER TOP_COLUMN_DELAY_SIZES TOP_COLUMN_DELAY_LIMIT \
  TOP_SETUP_MARGIN TOP_HOLD_MARGIN))
$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/stamps/cts.sha
	$(call top_run,cts,$(TOP_CTS_SCRIPT),IN_DB=$(TOP_DIR)/6_detail_place.odb SDC_FILE=$(TOP_SDC) \
	  OUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports)

$(eval $(call top_stage,global_route,$(TOP_DIR)/7_cts.odb flow/top/global_route.tcl flow/top/route_checks.tcl $(TOP_ROUTE_HOOKS) \
  $(TOP_ROUTE_COMMON),$(TOP_ROUTE_KIT) $(TOP_LAYERS) TOP_CLOCK_WIRE_LAYER TOP_CLOCK_TRUNK_LAYERS TOP_ROUTE_HOOKS TOP_PASS_BOTTOM_LAYER \
  TOP_PASS_TOP_LAYER TOP_LAYER_ADJUSTMENTS TOP_SETUP_MARGIN TOP_HOLD_MARGIN))
$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/stamps/global_route.sha
	$(call top_run,global_route,flow/top/global_route.tcl,IN_DB=$(TOP_DIR)/7_cts.odb SDC_FILE=$(TOP_SDC) \
	  OUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports)

$(eval $(call top_stage,detail_route,$(TOP_DIR)/8_global_route.odb $(TOP_DIR)/pass_through_sites.txt \
  flow/top/detail_route.tcl flow/top/route_checks.tcl $(TOP_ROUTE_HOOKS) $(TOP_ROUTE_COMMON), \
  $(TOP_ROUTE_KIT) TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_ROUTE_HOOKS TOP_PASS_BOTTOM_LAYER \
  TOP_PASS_TOP_LAYER TOP_ROUTE_THREADS TOP_ROUTE_SEED TOP_FILL_CELLS))
$(TOP_DIR)/9_detail_route.odb: $(TOP_DIR)/stamps/detail_route.sha
	$(call top_run,detail_route,flow/top/detail_route.tcl,IN_DB=$(TOP_DIR)/8_global_route.odb \
	  SDC_FILE=$(TOP_SDC) SITE_FILE=$(TOP_DIR)/pass_through_sites.txt OUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports)

# The routed layout is extracted, and its last violations are repaired
# on those wires and routed again. The open tool extracts it from a DEF,
# because the router's own extraction leaves out the resistance of the vias.
TOP_EXTRACT_LEFS = $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)
$(eval $(call top_stage,extract,$(TOP_DIR)/9_detail_route.odb $(TOP_TILE_LEF) flow/top/extract.tcl checks/write_def.tcl, \
  TOP_EXTRACT_LEFS))
$(TOP_DIR)/9_detail_route.spef: $(TOP_DIR)/stamps/extract.sha
	$(call top_run,extract,checks/write_def.tcl,IN_DB=$(TOP_DIR)/9_detail_route.odb OUT_DEF=$(TOP_DIR)/9_detail_route.def,extract_def)
	(. ./$(TOP_DIR)/stamps/extract.env && FLOW_HOME=$(FLOW_HOME) IN_DEF=$(TOP_DIR)/9_detail_route.def OUT_SPEF=$@ \
	  $(OPENROAD) -no_init -exit flow/top/extract.tcl) > $(TOP_DIR)/logs/extract.log 2>&1 \
	  || { tail -n 40 $(TOP_DIR)/logs/extract.log; exit 1; }

$(eval $(call top_stage,eco,$(TOP_DIR)/9_detail_route.odb $(TOP_DIR)/9_detail_route.spef \
  $(TOP_DIR)/pass_through_sites.txt flow/top/eco.tcl flow/top/route_checks.tcl $(TOP_ROUTE_HOOKS) $(TOP_ROUTE_COMMON), \
  $(TOP_ROUTE_KIT) TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_ROUTE_HOOKS TOP_PASS_BOTTOM_LAYER \
  TOP_PASS_TOP_LAYER TOP_ROUTE_THREADS TOP_ROUTE_SEED TOP_FILL_CELLS TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_AXI_DELAY_SIZES))
$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/stamps/eco.sha
	$(call top_run,eco,flow/top/eco.tcl,IN_DB=$(TOP_DIR)/9_detail_route.odb IN_SPEF=$(TOP_DIR)/9_detail_route.spef \
	  SDC_FILE=$(TOP_SDC) SITE_FILE=$(TOP_DIR)/pass_through_sites.txt OUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports)

# final database, DEF, netlist and the pass-through sites as routed
$(eval $(call top_stage,finish,$(TOP_DIR)/10_eco.odb flow/top/finish.tcl flow/top/route_checks.tcl, \
  TOP_PHYSICAL_CELLS))
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/pass_through_sites_final.txt &: \
  $(TOP_DIR)/stamps/finish.sha
	$(call top_run,finish,flow/top/finish.tcl,IN_DB=$(TOP_DIR)/10_eco.odb OUT_DB=$(TOP_DIR)/final.odb \
	  OUT_DEF=$(TOP_DIR)/final.def OUT_NETLIST=$(TOP_DIR)/final.v SITE_FILE=$(TOP_DIR)/pass_through_sites_final.txt)

# The hand-off reads the final database and DEF, or copies of them named on
# the command line.
TOP_FINAL_DB ?= $(TOP_DIR)/final.odb
TOP_FINAL_DEF ?= $(TOP_DIR)/final.def

# layout merged by KLayout with the kit's cells and the tile's layout
$(eval $(call top_stage,gds,$(TOP_FINAL_DEF) $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/common/gds.py,TOP_KIT_VTS))
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha
	mkdir -p $(TOP_DIR)/logs
	$(TOP_GDS_PYTHON) flow/common/gds.py --def $(TOP_FINAL_DEF) --tech $(TOP_KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) \
	  --gds $(TOP_CELL_GDS) --blocks $(TOP_TILE_GDS) --empty 'fake.*' --top adair_xtc --out $@.new \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }
	mv $@.new $@

# Hand-off views from the final database, each corner in a session of its
# own and from constraints without input drivers. The LEF and both netlists
# come with the slow corner.
top_lc = $(shell echo $(1) | tr A-Z a-z)
TOP_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/adair_xtc_$(call top_lc,$(corner)).lib)
TOP_SPEFS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/adair_xtc_$(call top_lc,$(corner)).spef)
TOP_VIEWS = $(TOP_DIR)/adair_xtc.lef $(TOP_DIR)/adair_xtc.v $(TOP_DIR)/adair_xtc_pg.v $(TOP_LIBS) $(TOP_SPEFS)
TOP_VIEW_SDC = constraints/adair_xtc.views.sdc
TOP_VIEW_TILE_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_TILE_LIB_$(corner)))
$(eval $(call top_stage,views,$(TOP_FINAL_DB) $(TOP_FINAL_DEF) flow/top/views.tcl flow/top/session.tcl \
  flow/top/lef_supply.py flow/top/power_sources.py flow/common/stage_checks.tcl $(TOP_VIEW_SDC) $(TOP_SDC) \
  constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) $(TOP_VIEW_TILE_LIBS), \
  TOP_KIT_VTS TOP_SRAMS TOP_SRAM_LIBS $(foreach corner,$(TOP_VIEW_CORNERS),TOP_TILE_LIB_$(corner)) TOP_DONT_USE_CELLS \
  TOP_THREADS TOP_VIEW_CORNERS TOP_PHYSICAL_CELLS))
$(TOP_VIEWS) &: $(TOP_DIR)/stamps/views.sha
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_run,views,flow/top/views.tcl,KIT_CORNERS=$(corner) \
	  IN_DB=$(TOP_FINAL_DB) SDC_FILE=$(TOP_VIEW_SDC) OUT_SPEF=$(TOP_DIR)/adair_xtc_$(call top_lc,$(corner)).spef \
	  OUT_LIB=$(TOP_DIR)/adair_xtc_$(call top_lc,$(corner)).lib \
	  $(if $(filter SS,$(corner)),OUT_LEF=$(TOP_DIR)/adair_xtc.lef OUT_NETLIST=$(TOP_DIR)/adair_xtc.v \
	  OUT_PG_NETLIST=$(TOP_DIR)/adair_xtc_pg.v),views_$(call top_lc,$(corner))) &&) true
	$(PYTHON) flow/top/lef_supply.py --lef $(TOP_DIR)/adair_xtc.lef --def $(TOP_FINAL_DEF) --layers M8 M9

# Constraints of each mode at each corner, with every object a port or a
# clock, to be read beside the LEF and that corner's Liberty. The functional
# sessions also time the pass-through segments.
TOP_MODES = $(ALL_MODES)
TOP_PORT_SDCS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS), \
  $(TOP_DIR)/adair_xtc_$(mode)_$(call top_lc,$(corner)).sdc))
TOP_PASS_OUTPUTS = tx_out_*
TOP_PASS_SLACKS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_DIR)/reports/pass_through_$(call top_lc,$(corner)).txt)
$(eval $(call top_stage,port_sdc,$(TOP_FINAL_DB) $(TOP_SPEFS) $(TOP_VIEW_TILE_LIBS) flow/common/port_sdc.tcl \
  flow/common/kit.tcl flow/top/route_checks.tcl $(foreach mode,$(TOP_MODES),constraints/adair_xtc.$(mode).sdc) \
  $(CONSTRAINT_BASE),TOP_KIT_VTS TOP_SRAM_LIBS TOP_THREADS TOP_PASS_OUTPUTS))
$(TOP_PORT_SDCS) $(TOP_PASS_SLACKS) &: $(TOP_DIR)/stamps/port_sdc.sha
	$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_run,port_sdc,flow/common/port_sdc.tcl, \
	  KIT_CORNER=$(corner) EXTRA_LIBS='$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_$(corner))' IN_DB=$(TOP_FINAL_DB) \
	  IN_SPEF=$(TOP_DIR)/adair_xtc_$(call top_lc,$(corner)).spef SDC_FILE=constraints/adair_xtc.$(mode).sdc \
	  OUT_SDC=$(TOP_DIR)/adair_xtc_$(mode)_$(call top_lc,$(corner)).sdc \
	  $(if $(filter func,$(mode)),OUT_PASS_SLACKS=$(TOP_DIR)/reports/pass_through_$(call top_lc,$(corner)).txt \
	  PASS_OUTPUTS='$(TOP_PASS_OUTPUTS)') \
	  ,port_sdc_$(mode)_$(call top_lc,$(corner))) &&)) true

# Tables written once sign-off has judged the layout at both grades: the
# pass-through register sites as routed, with each segment's setup at SS and
# hold at FF from sign-off's reports, and the spare cells by instance, site,
# clock net and clock arrival. A change names the spares that it used, which
# leave the list.
TOP_SIGNOFF_DIR ?= build/signoff/adair_xtc_1200
TOP_PASS_SIGNOFF ?= build/signoff/adair_xtc $(TOP_SIGNOFF_DIR)
TOP_PASS_SITES = $(TOP_DIR)/adair_xtc_pass_sites.txt
$(TOP_PASS_SITES): $(TOP_FINAL_DEF) flow/top/pass_sites.py $(addsuffix /report.json,$(TOP_PASS_SIGNOFF))
	$(PYTHON) flow/top/pass_sites.py --def $(TOP_FINAL_DEF) $(addprefix --signoff ,$(TOP_PASS_SIGNOFF)) -o $@.new
	mv $@.new $@

TOP_SPARES = $(TOP_DIR)/adair_xtc_spares.txt
TOP_CHAIN_LIST ?= $(TOP_DIR)/scan_chains.txt
TOP_SPARES_USED ?=
$(TOP_SPARES): $(TOP_FINAL_DEF) $(TOP_DIR)/6_detail_place.def $(TOP_CHAIN_LIST) $(TOP_SPARES_USED) checks/spare_cells.py \
  $(TOP_SIGNOFF_DIR)/report.json
	mkdir -p $(TOP_DIR)/reports
	$(SPARE_CHECK) $(SPARE_TOP) --def $(TOP_FINAL_DEF) --placed $(TOP_DIR)/6_detail_place.def --chains $(TOP_CHAIN_LIST) \
	  $(if $(TOP_SPARES_USED),--used $(TOP_SPARES_USED)) --arrivals $(TOP_SIGNOFF_DIR) -o $@.new \
	  > $(TOP_DIR)/reports/spare_list.txt || { cat $(TOP_DIR)/reports/spare_list.txt; exit 1; }
	mv $@.new $@

# worst slack of each path class, read from the endpoint slacks of a
# sign-off out folder
TOP_CLASS_SIGNOFF ?= $(TOP_SIGNOFF_DIR)
.PHONY: top_path_classes
top_path_classes: checks/path_classes.py
	mkdir -p $(TOP_DIR)/reports
	$(PYTHON) checks/path_classes.py top --signoff $(TOP_CLASS_SIGNOFF) \
	  -o $(TOP_DIR)/reports/path_classes_$(notdir $(TOP_CLASS_SIGNOFF)).txt

# picture of the routed layout, drawn by the open tool from the DEF
$(eval $(call top_stage,final_picture,$(TOP_DIR)/final.def flow/top/picture.tcl flow/common/kit.tcl, \
  TOP_KIT_VTS TOP_KIT_CORNER TOP_EXTRA_LEFS))
$(TOP_DIR)/adair_xtc_final.png: $(TOP_DIR)/stamps/final_picture.sha
	(. ./$(TOP_DIR)/stamps/final_picture.env && QT_QPA_PLATFORM=offscreen IN_DEF=$(TOP_DIR)/final.def PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl) > $(TOP_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/final_picture.log; exit 1; }

# Supply feed points for the sign-off drop check, written into the
# configuration from the final DEF by top_power_sources and committed with the
# layout. The sign-off writes them again into the build and fails through
# top_power_sources_check while the committed list differs.
TOP_POWER_DEF ?= $(TOP_DIR)/final.def
top_bump_list = $(PYTHON) flow/top/power_sources.py --def $(TOP_POWER_DEF) --pitch $(TOP_BUMP_PITCH) \
  --size $(TOP_BUMP_SIZE) --layer M9 --config signoff/adair_xtc.sources.toml
top_power_sources: $(TOP_POWER_DEF) flow/top/power_sources.py
	$(top_bump_list) --update

top_power_sources_check: $(TOP_POWER_DEF) flow/top/power_sources.py
	$(top_bump_list) --out $(dir $(TOP_POWER_DEF))power_sources.toml

.PHONY: top_cts top_global_route top_route top_eco top_final top_gds top_views top_signoff_tables top_final_picture \
  top_power_sources \
  top_power_sources_check
top_cts: $(TOP_DIR)/7_cts.odb
top_global_route: $(TOP_DIR)/8_global_route.odb
top_route: $(TOP_DIR)/9_detail_route.odb
top_eco: $(TOP_DIR)/10_eco.odb
top_final: $(TOP_DIR)/final.def
top_gds: $(TOP_DIR)/final.gds
top_views: $(TOP_VIEWS) $(TOP_PORT_SDCS)
top_signoff_tables: $(TOP_PASS_SITES) $(TOP_SPARES)
top_final_picture: $(TOP_DIR)/adair_xtc_final.png

# The pin table is written from release 2.0's final DEF, rebuilt by its
# tree (checks/power.mk), and committed.
.PHONY: pin_table
pin_table: power20_layouts
	$(PYTHON) flow/top/pin_table.py --def $(POWER20_BUILD)/adair_xtc/final.def \
	  --source "release 2.0's final DEF (digest ea65a014)" -o $(TOP_PIN_TABLE)
