TILE_DIR = build/xtc_tile
TILE_NETLIST = $(TILE_DIR)/synth.v
TILE_SDC = constraints/xtc_tile.func.sdc
TILE_VIEW_SDC = constraints/xtc_tile.views.sdc
TILE_SDC_FILES = $(TILE_SDC) $(TILE_VIEW_SDC) constraints/margins.sdc
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# kit
TILE_KIT_VTS = $(or $(TILE_VT),RVT LVT)
TILE_KIT_CORNER = SS
TILE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
TILE_CORE_UTILIZATION = 58
TILE_CORE_ASPECT_RATIO = 2.5
TILE_CORE_MARGIN = 1.08
TILE_DIE_MAX_WIDTH = 46
TILE_PIN_LAYER = M5
TILE_PLACE_SITE = asap7sc7p5t
TILE_TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TILE_MACRO_ROWS_HALO_X = 2
TILE_MACRO_ROWS_HALO_Y = 2
TILE_MIN_ROUTING_LAYER = M2
TILE_MIN_CLK_ROUTING_LAYER = M4
TILE_MAX_ROUTING_LAYER = M5

# placement
TILE_PLACE_DENSITY = 0.64

# scan
TILE_SCAN_CHAINS = 8
TILE_SCAN_CHAIN_MAX_LENGTH = 600

# $(call tile_settings,FILE,VARIABLES) writes the variables without their
# TILE_ prefix, and rewrites FILE only when a value changes
define tile_settings
$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),"export $(name:TILE_%=%)='$($(name))'") > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call tile_stage,STAGE,INPUTS,SETTINGS) stamps a stage's inputs and settings
define tile_stage
$(call tile_settings,$(TILE_DIR)/stamps/$(1).env,$(3))
$(call content_stamp,$(TILE_DIR)/stamps/$(1).sha,$(2) $(TILE_DIR)/stamps/$(1).env)
$(TILE_DIR)/stamps/$(1).sha: $(2) $(TILE_DIR)/stamps/$(1).env
endef

# $(call tile_run,LOG,SCRIPT,ENVIRONMENT[,STAGE]) runs a stage with its settings
tile_run = mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports && \
  (. ./$(TILE_DIR)/stamps/$(or $(4),$(1)).env && THREADS=$(THREADS) $(3) $(PNR_RUN) $(2)) > $(TILE_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(TILE_DIR)/logs/$(1).log; exit 1; }

TILE_KIT = TILE_KIT_VTS TILE_KIT_CORNER
TILE_LAYERS = TILE_MIN_ROUTING_LAYER TILE_MIN_CLK_ROUTING_LAYER TILE_MAX_ROUTING_LAYER

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/slice_plan.tcl \
  flow/common/kit.tcl flow/common/stage_checks.tcl flow/common/scan_swap.tcl, \
  $(TILE_KIT) $(TILE_LAYERS) TILE_CORE_UTILIZATION TILE_CORE_ASPECT_RATIO TILE_CORE_MARGIN TILE_DIE_MAX_WIDTH TILE_PIN_LAYER \
  TILE_PLACE_SITE TILE_TAP_CELL_NAME TILE_MACRO_ROWS_HALO_X TILE_MACRO_ROWS_HALO_Y))
$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/stamps/floorplan.sha
	$(call tile_run,floorplan,flow/tile/floorplan.tcl,NETLIST=$(TILE_NETLIST) OUT_DB=$@)

$(eval $(call tile_stage,scan_swap,$(TILE_DIR)/1_floorplan.odb flow/tile/scan_swap.tcl \
  flow/common/scan_swap.tcl,))
$(TILE_DIR)/2_scan_swap.odb: $(TILE_DIR)/stamps/scan_swap.sha
	$(call tile_run,scan_swap,flow/tile/scan_swap.tcl,IN_DB=$(TILE_DIR)/1_floorplan.odb OUT_DB=$@)

$(eval $(call tile_stage,slices,$(TILE_DIR)/2_scan_swap.odb flow/tile/place_slices.tcl \
  flow/tile/slice_plan.tcl,))
$(TILE_DIR)/3_slices.odb $(TILE_DIR)/slice_sites.txt &: $(TILE_DIR)/stamps/slices.sha
	$(call tile_run,slices,flow/tile/place_slices.tcl,IN_DB=$(TILE_DIR)/2_scan_swap.odb \
	  OUT_DB=$(TILE_DIR)/3_slices.odb SITE_FILE=$(TILE_DIR)/slice_sites.txt)

$(eval $(call tile_stage,global_place,$(TILE_DIR)/3_slices.odb $(TILE_SDC_FILES) flow/tile/global_place.tcl \
  flow/common/kit.tcl flow/common/stage_checks.tcl, \
  $(TILE_KIT) $(TILE_LAYERS) TILE_DONT_USE_CELLS TILE_PLACE_DENSITY))
$(TILE_DIR)/4_global_place.odb: $(TILE_DIR)/stamps/global_place.sha
	$(call tile_run,global_place,flow/tile/global_place.tcl,IN_DB=$(TILE_DIR)/3_slices.odb \
	  SDC_FILE=$(TILE_SDC) OUT_DB=$@)

$(eval $(call tile_stage,scan_stitch,$(TILE_DIR)/4_global_place.odb flow/tile/scan_stitch.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_swap.tcl,TILE_SCAN_CHAINS TILE_SCAN_CHAIN_MAX_LENGTH))
$(TILE_DIR)/5_scan_stitch.odb $(TILE_DIR)/scan_chains.txt &: $(TILE_DIR)/stamps/scan_stitch.sha
	$(call tile_run,scan_stitch,flow/tile/scan_stitch.tcl,IN_DB=$(TILE_DIR)/4_global_place.odb \
	  OUT_DB=$(TILE_DIR)/5_scan_stitch.odb CHAIN_FILE=$(TILE_DIR)/scan_chains.txt)

$(eval $(call tile_stage,detail_place,$(TILE_DIR)/5_scan_stitch.odb $(TILE_SDC_FILES) flow/tile/detail_place.tcl \
  flow/common/kit.tcl flow/common/stage_checks.tcl,$(TILE_KIT) TILE_DONT_USE_CELLS))
$(TILE_DIR)/6_detail_place.odb $(TILE_DIR)/6_detail_place.def &: $(TILE_DIR)/stamps/detail_place.sha
	$(call tile_run,detail_place,flow/tile/detail_place.tcl,IN_DB=$(TILE_DIR)/5_scan_stitch.odb \
	  SDC_FILE=$(TILE_SDC) OUT_DB=$(TILE_DIR)/6_detail_place.odb OUT_DEF=$(TILE_DIR)/6_detail_place.def \
	  REPORT_DIR=$(TILE_DIR)/reports)

# abstract for the top: LEF and each corner's timing view in a session of its own
$(eval $(call tile_stage,views,$(TILE_DIR)/6_detail_place.odb $(TILE_SDC_FILES) flow/tile/abstract.tcl \
  flow/common/kit.tcl flow/common/stage_checks.tcl,TILE_KIT_VTS))
$(TILE_DIR)/xtc_tile.lef $(TILE_DIR)/xtc_tile_ss.lib $(TILE_DIR)/xtc_tile_ff.lib &: $(TILE_DIR)/stamps/views.sha
	$(call tile_run,views_ss,flow/tile/abstract.tcl,KIT_CORNER=SS IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_VIEW_SDC) OUT_LEF=$(TILE_DIR)/xtc_tile.lef OUT_LIB=$(TILE_DIR)/xtc_tile_ss.lib,views)
	$(call tile_run,views_ff,flow/tile/abstract.tcl,KIT_CORNER=FF IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_VIEW_SDC) OUT_LIB=$(TILE_DIR)/xtc_tile_ff.lib,views)

# pictures, drawn by the open tool from the DEF
TILE_IMAGE_WIDTH = 600
$(eval $(call tile_stage,image,$(TILE_DIR)/6_detail_place.def $(TILE_DIR)/slice_sites.txt \
  flow/tile/image.tcl flow/common/kit.tcl,$(TILE_KIT) TILE_IMAGE_WIDTH))
$(TILE_DIR)/xtc_tile_placed.png $(TILE_DIR)/xtc_tile_slices.png &: $(TILE_DIR)/stamps/image.sha
	(. ./$(TILE_DIR)/stamps/image.env && QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE_DIR)/6_detail_place.def \
	  SITE_FILE=$(TILE_DIR)/slice_sites.txt OUT_IMAGE=$(TILE_DIR)/xtc_tile_placed.png \
	  OUT_SLICE_IMAGE=$(TILE_DIR)/xtc_tile_slices.png $(OPENROAD) -no_splash -exit flow/tile/image.tcl) \
	  > $(TILE_DIR)/logs/image.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/image.log; exit 1; }

# floorplan and scan targets of the placed tile
TILE_CHECK = $(PYTHON) checks/layout_check.py --limits signoff/xtc_tile.limits.toml \
  --side 'out_*:north' '*:south' --clock clk --tap-distance 25 \
  --lef $(foreach vt,$(TILE_KIT_VTS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
$(eval $(call tile_stage,check,$(TILE_DIR)/6_detail_place.def $(TILE_DIR)/slice_sites.txt \
  checks/layout_check.py $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env,TILE_KIT_VTS))
$(TILE_DIR)/reports/layout_check.txt: $(TILE_DIR)/stamps/check.sha
	$(TILE_CHECK) --def $(TILE_DIR)/6_detail_place.def --sites $(TILE_DIR)/slice_sites.txt \
	  --settings $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The check must be seen to fail: the small case has one output pin on the
# south edge, and that must be the only item that fails.
tile_check_bad:
	@mkdir -p $(TILE_DIR)/reports
	! $(TILE_CHECK) --def tests/cases/pin_wrong_side.def --sites tests/cases/pin_wrong_side.sites \
	  --settings tests/cases/pin_wrong_side.env > $(TILE_DIR)/reports/layout_check_bad.txt
	grep -q '^FAIL pins: out_data\[0\] on the south edge' $(TILE_DIR)/reports/layout_check_bad.txt
	test "$$(grep -c '^FAIL' $(TILE_DIR)/reports/layout_check_bad.txt)" = 1

.PHONY: tile_floorplan tile_global_place tile_place tile_views tile_image tile_check tile_check_bad
tile_floorplan: $(TILE_DIR)/1_floorplan.odb
tile_global_place: $(TILE_DIR)/4_global_place.odb
tile_place: $(TILE_DIR)/6_detail_place.def
tile_views: $(TILE_DIR)/xtc_tile.lef $(TILE_DIR)/xtc_tile_ss.lib $(TILE_DIR)/xtc_tile_ff.lib
tile_image: $(TILE_DIR)/xtc_tile_placed.png
tile_check: $(TILE_DIR)/reports/layout_check.txt tile_check_bad
