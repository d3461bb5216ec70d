TOP_DIR = build/adair_xtc
TOP_NETLIST = $(TOP_DIR)/synth.v
TOP_SDC = constraints/adair_xtc.func.sdc
TOP_TILE_LEF ?= $(TILE_PLACED_DIR)/xtc_tile.lef
TOP_TILE_LIB ?= $(TILE_PLACED_DIR)/xtc_tile_ss.lib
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
TOP_NORTH_MARGIN = 4.32
TOP_STRIP_ROWS_MARGIN = 9
TOP_MACRO_HALO = 2.16
TOP_MIN_ROUTING_LAYER = M2
TOP_MIN_CLK_ROUTING_LAYER = M4
TOP_MAX_ROUTING_LAYER = M7

# pass-through, channel k lying between tiles k and k+1
TOP_PASS_FIRST_CHANNEL = 1
TOP_PASS_SECOND_CHANNEL = 5
TOP_PASS_REPEATER = BUFx4_ASAP7_75t_R
TOP_PASS_BUDGETS = 363 774 337
TOP_PASS_WIRE_DELAY = 0.7

# placement
TOP_PLACE_DENSITY = 0.60

# scan
TOP_CORE_CHAINS = 64 65 66 67 68 69 70 71
TOP_AXI_CHAINS = 72
TOP_SCAN_CHAIN_MAX_LENGTH = 600

# $(call top_settings,FILE,VARIABLES) writes the variables without their
# TOP_ prefix, and rewrites FILE only when a value changes
define top_settings
$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),"export $(name:TOP_%=%)='$($(name))'") > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call top_stage,STAGE,INPUTS,SETTINGS) stamps a stage's inputs and settings
define top_stage
$(call top_settings,$(TOP_DIR)/stamps/$(1).env,$(3))
$(call content_stamp,$(TOP_DIR)/stamps/$(1).sha,$(2) $(TOP_DIR)/stamps/$(1).env)
$(TOP_DIR)/stamps/$(1).sha: $(2) $(TOP_DIR)/stamps/$(1).env
endef

# $(call top_run,STAGE,SCRIPT,ENVIRONMENT) runs a stage with its settings
top_run = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
  (. ./$(TOP_DIR)/stamps/$(1).env && $(3) $(PNR_RUN) $(2)) > $(TOP_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(TOP_DIR)/logs/$(1).log; exit 1; }

TOP_KIT = TOP_KIT_VTS TOP_KIT_CORNER TOP_EXTRA_LEFS TOP_EXTRA_LIBS TOP_THREADS
TOP_LAYERS = TOP_MIN_ROUTING_LAYER TOP_MIN_CLK_ROUTING_LAYER TOP_MAX_ROUTING_LAYER
TOP_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_COMMON = flow/common/kit.tcl flow/common/stage_checks.tcl

$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_VIEWS) flow/top/floorplan.tcl flow/top/power_grid.tcl \
  flow/top/pins.tcl $(TOP_COMMON), \
  $(TOP_KIT) $(TOP_LAYERS) TOP_PLACE_SITE TOP_TAP_CELL_NAME TOP_CORE_MARGIN TOP_CHANNEL_WIDTH \
  TOP_WEST_COLUMN TOP_EAST_MARGIN TOP_NORTH_MARGIN TOP_STRIP_ROWS_MARGIN TOP_MACRO_HALO))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	$(call top_run,floorplan,flow/top/floorplan.tcl,NETLIST=$(TOP_NETLIST) OUT_DB=$@)

$(eval $(call top_stage,scan_swap,$(TOP_DIR)/1_floorplan.odb flow/top/scan_swap.tcl \
  flow/common/scan_swap.tcl $(TOP_COMMON),$(TOP_KIT)))
$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/stamps/scan_swap.sha
	$(call top_run,scan_swap,flow/top/scan_swap.tcl,IN_DB=$(TOP_DIR)/1_floorplan.odb OUT_DB=$@)

$(eval $(call top_stage,pass_through,$(TOP_DIR)/2_scan_swap.odb flow/top/pass_through.tcl $(TOP_COMMON), \
  $(TOP_KIT) TOP_TAP_CELL_NAME TOP_PASS_FIRST_CHANNEL TOP_PASS_SECOND_CHANNEL TOP_PASS_REPEATER \
  TOP_PASS_BUDGETS TOP_PASS_WIRE_DELAY))
$(TOP_DIR)/3_pass_through.odb $(TOP_DIR)/pass_through_sites.txt &: $(TOP_DIR)/stamps/pass_through.sha
	$(call top_run,pass_through,flow/top/pass_through.tcl,IN_DB=$(TOP_DIR)/2_scan_swap.odb \
	  OUT_DB=$(TOP_DIR)/3_pass_through.odb SITE_FILE=$(TOP_DIR)/pass_through_sites.txt)

$(eval $(call top_stage,global_place,$(TOP_DIR)/3_pass_through.odb $(TOP_SDC) constraints/margins.sdc \
  flow/top/global_place.tcl $(TOP_COMMON), \
  $(TOP_KIT) $(TOP_LAYERS) TOP_DONT_USE_CELLS TOP_PLACE_DENSITY))
$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/stamps/global_place.sha
	$(call top_run,global_place,flow/top/global_place.tcl,IN_DB=$(TOP_DIR)/3_pass_through.odb \
	  SDC_FILE=$(TOP_SDC) OUT_DB=$@)

$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/4_global_place.odb flow/top/scan_stitch.tcl \
  flow/common/scan_stitch.tcl $(TOP_COMMON), \
  $(TOP_KIT) TOP_CORE_CHAINS TOP_AXI_CHAINS TOP_SCAN_CHAIN_MAX_LENGTH))
$(TOP_DIR)/5_scan_stitch.odb $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/stamps/scan_stitch.sha
	$(call top_run,scan_stitch,flow/top/scan_stitch.tcl,IN_DB=$(TOP_DIR)/4_global_place.odb \
	  OUT_DB=$(TOP_DIR)/5_scan_stitch.odb CHAIN_FILE=$(TOP_DIR)/scan_chains.txt)

$(eval $(call top_stage,detail_place,$(TOP_DIR)/5_scan_stitch.odb $(TOP_SDC) constraints/margins.sdc \
  flow/top/detail_place.tcl flow/top/report_place.tcl $(TOP_COMMON),$(TOP_KIT) TOP_DONT_USE_CELLS))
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
