TILE_DIR = build/xtc_tile
TILE_NETLIST = $(TILE_DIR)/synth.v
TILE_SDC = constraints/xtc_tile.$(FLOW_MODE).sdc
TILE_VIEW_SDC = constraints/xtc_tile.views.sdc
TILE_SDC_FILES = $(TILE_SDC) $(TILE_VIEW_SDC) constraints/xtc_tile.func.sdc $(CONSTRAINT_BASE)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# kit: synthesis maps to RVT and LVT, with RVT flops, and the layout adds
# SLVT for the critical cones
TILE_KIT_VTS = $(or $(TILE_VT),RVT LVT) SLVT
TILE_KIT_CORNER = SS
TILE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# The outline is given. Its width is release 2.0's, so that the tiles keep
# their pitch and the top its outline, pins and pin order. Its height is
# 4.32 um (two top rows) under 2.0's, so that the smaller 3.0 netlist lies
# within the specification's 58% utilization, the floorplan check's target,
# at placement and after routing: it fills 55.5% of the core after scan, and
# the 3.0 tile grew 0.8 points in placement and 2.4 more in the tree and
# repair (53.3%, 54.1% and 56.5% of 2.0's outline in run R-3.0).
TILE_CORE_UTILIZATION = 58
TILE_CORE_ASPECT_RATIO = 2.5
TILE_CORE_MARGIN = 1.08
TILE_DIE_MAX_WIDTH = 46
TILE_DIE_WIDTH = 45.792
TILE_DIE_HEIGHT = 108.54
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

# Global placement weights nets by timing but sizes and buffers nothing. At
# 833 ps its repair left the placed cells at 61.1% of the core, over the
# floorplan check's band, and the repair behind the clock tree, with SLVT on
# the critical cones, needs less area for the same slack.
TILE_PLACE_KEEP_RESIZE = 0
TILE_PLACE_DONT_USE_CELLS = *_ASAP7_75t_SL

# spare cells, about 1% of the tile's cells in one group for each
# configuration register
TILE_SPARE_REGISTERS = cfg_step_q cfg_adapt_q cfg_pilot_amp_q cfg_bypass_q
TILE_SPARE_CELLS = SDFHx1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 10 BUFx2_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 6 \
  NOR2x1_ASAP7_75t_R 6 AND2x2_ASAP7_75t_R 4 OR2x2_ASAP7_75t_R 4
TILE_SPARE_TIE = TIELOx1_ASAP7_75t_R
TILE_SPARE_TIE_FANOUT = 16

# scan
TILE_SCAN_CHAINS = 8
TILE_SCAN_CHAIN_MAX_LENGTH = 600

# $(call tile_settings,FILE,VARIABLES) writes the variables without their
# TILE_ prefix, and rewrites FILE only when a value changes
define tile_settings
$(1): FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),"export $(name:TILE_%=%)='$($(name))'") > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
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
  $(TILE_KIT) $(TILE_LAYERS) TILE_CORE_UTILIZATION TILE_CORE_ASPECT_RATIO TILE_CORE_MARGIN TILE_DIE_MAX_WIDTH TILE_DIE_WIDTH \
  TILE_DIE_HEIGHT TILE_PIN_LAYER \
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
  $(TILE_KIT) $(TILE_LAYERS) TILE_DONT_USE_CELLS TILE_PLACE_DONT_USE_CELLS TILE_PLACE_DENSITY TILE_PLACE_KEEP_RESIZE))
$(TILE_DIR)/4_global_place.odb: $(TILE_DIR)/stamps/global_place.sha
	$(call tile_run,global_place,flow/tile/global_place.tcl,IN_DB=$(TILE_DIR)/3_slices.odb \
	  SDC_FILE=$(TILE_SDC) OUT_DB=$@)

$(eval $(call tile_stage,scan_stitch,$(TILE_DIR)/4_global_place.odb flow/tile/scan_stitch.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_swap.tcl,TILE_SCAN_CHAINS TILE_SCAN_CHAIN_MAX_LENGTH))
$(TILE_DIR)/5_scan_stitch.odb $(TILE_DIR)/scan_chains.txt &: $(TILE_DIR)/stamps/scan_stitch.sha
	$(call tile_run,scan_stitch,flow/tile/scan_stitch.tcl,IN_DB=$(TILE_DIR)/4_global_place.odb \
	  OUT_DB=$(TILE_DIR)/5_scan_stitch.odb CHAIN_FILE=$(TILE_DIR)/scan_chains.txt)

$(eval $(call tile_stage,detail_place,$(TILE_DIR)/5_scan_stitch.odb $(TILE_SDC_FILES) flow/tile/detail_place.tcl \
  flow/common/kit.tcl flow/common/stage_checks.tcl flow/tile/spares.tcl,$(TILE_KIT) TILE_DONT_USE_CELLS TILE_PLACE_DONT_USE_CELLS \
  TILE_SPARE_REGISTERS TILE_SPARE_CELLS TILE_SPARE_TIE TILE_SPARE_TIE_FANOUT))
$(TILE_DIR)/6_detail_place.odb $(TILE_DIR)/6_detail_place.def &: $(TILE_DIR)/stamps/detail_place.sha
	$(call tile_run,detail_place,flow/tile/detail_place.tcl,IN_DB=$(TILE_DIR)/5_scan_stitch.odb \
	  SDC_FILE=$(TILE_SDC) OUT_DB=$(TILE_DIR)/6_detail_place.odb OUT_DEF=$(TILE_DIR)/6_detail_place.def \
	  REPORT_DIR=$(TILE_DIR)/reports)

# Placed-level abstract, for a top that starts before the tile is routed:
# LEF and each corner's timing view in a session of its own
TILE_PLACED_DIR = $(TILE_DIR)/placed
$(eval $(call tile_stage,views_placed,$(TILE_DIR)/6_detail_place.odb $(TILE_SDC_FILES) flow/tile/abstract.tcl flow/common/lib_merge.py \
  flow/common/kit.tcl flow/common/stage_checks.tcl,TILE_KIT_VTS))
$(TILE_PLACED_DIR)/xtc_tile.lef $(TILE_PLACED_DIR)/xtc_tile_ss.lib $(TILE_PLACED_DIR)/xtc_tile_tt.lib \
  $(TILE_PLACED_DIR)/xtc_tile_ff.lib &: $(TILE_DIR)/stamps/views_placed.sha
	mkdir -p $(TILE_PLACED_DIR)
	$(call tile_run,views_placed_ss,flow/tile/abstract.tcl,KIT_CORNER=SS IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_VIEW_SDC) OUT_LEF=$(TILE_PLACED_DIR)/xtc_tile.lef OUT_LIB=$(TILE_PLACED_DIR)/xtc_tile_ss.lib,views_placed)
	$(call tile_run,views_placed_tt,flow/tile/abstract.tcl,KIT_CORNER=TT IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_VIEW_SDC) OUT_LIB=$(TILE_PLACED_DIR)/xtc_tile_tt.lib,views_placed)
	$(call tile_run,views_placed_ff,flow/tile/abstract.tcl,KIT_CORNER=FF IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_VIEW_SDC) OUT_LIB=$(TILE_PLACED_DIR)/xtc_tile_ff.lib,views_placed)

# pictures, drawn by the open tool from the DEF
TILE_IMAGE_WIDTH = 600
$(eval $(call tile_stage,image,$(TILE_DIR)/6_detail_place.def $(TILE_DIR)/slice_sites.txt \
  flow/tile/image.tcl flow/common/kit.tcl,$(TILE_KIT) TILE_IMAGE_WIDTH))
$(TILE_DIR)/xtc_tile_placed.png $(TILE_DIR)/xtc_tile_slices.png &: $(TILE_DIR)/stamps/image.sha
	(. ./$(TILE_DIR)/stamps/image.env && QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE_DIR)/6_detail_place.def \
	  SITE_FILE=$(TILE_DIR)/slice_sites.txt OUT_IMAGE=$(TILE_DIR)/xtc_tile_placed.png \
	  OUT_SLICE_IMAGE=$(TILE_DIR)/xtc_tile_slices.png $(OPENROAD) -no_splash -exit flow/tile/image.tcl) \
	  > $(TILE_DIR)/logs/image.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/image.log; exit 1; }

# Floorplan and scan targets of the placed tile. The check computes each
# scripted register's slot from the slice plan's rule, so the plan reruns it.
TILE_CHECK = $(PYTHON) checks/layout_check.py --limits signoff/xtc_tile.limits.toml \
  --side 'out_*:north' '*:south' --clock clk --tap-distance 25 --spares 'spare_*' \
  --lef $(foreach vt,$(TILE_KIT_VTS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
$(eval $(call tile_stage,check,$(TILE_DIR)/6_detail_place.def flow/tile/slice_plan.tcl \
  checks/layout_check.py $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env,TILE_KIT_VTS))
$(TILE_DIR)/reports/layout_check.txt: $(TILE_DIR)/stamps/check.sha
	$(TILE_CHECK) --def $(TILE_DIR)/6_detail_place.def \
	  --settings $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The check must be seen to fail. The short tile of the bad case has one
# output pin on the south edge and lo_q[36] 10 sites west of its slot, where a
# tap would push it, and those must be the only items that fail. Taken for a
# spare, lo_q[36] must fail the scan item, since it lies on a chain.
tile_check_bad:
	@mkdir -p $(CHECK_BAD_DIR)
	! $(TILE_CHECK) --def tests/cases/tile_layout_bad.def --settings tests/cases/tile_layout_bad.env \
	  > $(CHECK_BAD_DIR)/tile_layout.txt
	cat $(CHECK_BAD_DIR)/tile_layout.txt
	grep -q '^FAIL pins: out_data\[0\] on the south edge' $(CHECK_BAD_DIR)/tile_layout.txt
	grep -q '^FAIL scripted sites: 1 of 288 registers off their slots: lo_q\[36\]\$$_DFF_P_ at (24.678, 11.610), slot (25.218, 11.610)$$' \
	  $(CHECK_BAD_DIR)/tile_layout.txt
	test "$$(grep -c '^FAIL' $(CHECK_BAD_DIR)/tile_layout.txt)" = 2
	! $(subst spare_,lo_q*36,$(TILE_CHECK)) --def tests/cases/tile_layout_bad.def --settings tests/cases/tile_layout_bad.env \
	  > $(CHECK_BAD_DIR)/tile_layout_spare.txt
	grep -q '^FAIL scan: 1 spare flops on a chain, such as lo_q\\\[36\\\]\$$_DFF_P_$$' $(CHECK_BAD_DIR)/tile_layout_spare.txt
	! $(subst spare_,lo_q*36,$(TILE_CHECK)) --def tests/cases/tile_layout_bad.def --settings tests/cases/tile_layout_util_bad.env \
	  > $(CHECK_BAD_DIR)/tile_layout_utilization.txt
	grep -q '^FAIL utilization: 7.4% of the core, target 11%, besides 1 spare cells of 0.4 um2 (7.4% with them)$$' \
	  $(CHECK_BAD_DIR)/tile_layout_utilization.txt

.PHONY: tile_floorplan tile_global_place tile_place tile_views_placed tile_image tile_check tile_check_bad
tile_floorplan: $(TILE_DIR)/1_floorplan.odb
tile_global_place: $(TILE_DIR)/4_global_place.odb
tile_place: $(TILE_DIR)/6_detail_place.def
tile_views_placed: $(TILE_PLACED_DIR)/xtc_tile.lef $(TILE_PLACED_DIR)/xtc_tile_ss.lib $(TILE_PLACED_DIR)/xtc_tile_tt.lib \
  $(TILE_PLACED_DIR)/xtc_tile_ff.lib
tile_image: $(TILE_DIR)/xtc_tile_placed.png
tile_check: $(TILE_DIR)/reports/layout_check.txt

# clock tree
TILE_CORNERS = SS FF
TILE_PORT_BUFFER = BUFx2_ASAP7_75t_R
TILE_CLOCK_WIRE_LAYER = M5
TILE_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TILE_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
TILE_CTS_MAX_SKEW = 20
TILE_CTS_MAX_SLEW = 50
TILE_CTS_CLUSTER_SIZE = 32
TILE_SETUP_MARGIN = 10
TILE_HOLD_MARGIN = 10
TILE_SLVT_SLACK = 0
# The lane's first stage sums each neighbor's four products before its
# register, and the repair takes 28 to 32% SLVT there, under the level's 35%.
TILE_SLVT_CAP = 34
TILE_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
# No layer gives up global-routing capacity: no layer is over 29% used in
# the congestion report, and detailed routing closes in a few passes.
TILE_LAYER_ADJUSTMENTS =
TILE_ROUTE_THREADS = 8
TILE_ROUTE_SEED = 1
TILE_FILL_CELLS = $(foreach vt,$(TILE_KIT_VTS),FILLER_ASAP7_75t_$(vt:VT=) FILLERxp5_ASAP7_75t_$(vt:VT=))
TILE_PHYSICAL_CELLS = $(TILE_FILL_CELLS) $(TILE_TAP_CELL_NAME)

# hand-off
TILE_VIEW_CORNERS = SS TT FF
TILE_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_KIT_DIR = $(FLOW_HOME)/platforms/asap7
TILE_CELL_LEFS = $(foreach vt,$(TILE_KIT_VTS),$(TILE_KIT_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,$(TILE_KIT_VTS),$(TILE_KIT_DIR)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

TILE_CORNER_KIT = TILE_KIT_VTS TILE_CORNERS TILE_DONT_USE_CELLS TILE_HOLD_CELLS
TILE_ROUTE_COMMON = flow/tile/corners.tcl flow/common/stage_checks.tcl $(TILE_SDC_FILES)

$(eval $(call tile_stage,cts,$(TILE_DIR)/6_detail_place.odb flow/tile/cts.tcl flow/tile/slvt_swap.tcl $(TILE_ROUTE_COMMON), \
  $(TILE_CORNER_KIT) TILE_PORT_BUFFER TILE_CLOCK_WIRE_LAYER TILE_CTS_BUFFERS TILE_CTS_ROOT_BUFFER TILE_CTS_MAX_SKEW \
  TILE_CTS_MAX_SLEW TILE_CTS_CLUSTER_SIZE TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_SLVT_SLACK TILE_SLVT_CAP))
$(TILE_DIR)/7_cts.odb: $(TILE_DIR)/stamps/cts.sha
	$(call tile_run,cts,flow/tile/cts.tcl,KIT_CORNERS='$(TILE_CORNERS)' IN_DB=$(TILE_DIR)/6_detail_place.odb \
	  SDC_FILE=$(TILE_SDC) OUT_DB=$@ REPORT_DIR=$(TILE_DIR)/reports)

$(eval $(call tile_stage,global_route,$(TILE_DIR)/7_cts.odb flow/tile/global_route.tcl flow/tile/slvt_swap.tcl $(TILE_ROUTE_COMMON), \
  $(TILE_CORNER_KIT) $(TILE_LAYERS) TILE_CLOCK_WIRE_LAYER TILE_LAYER_ADJUSTMENTS TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_SLVT_CAP))
$(TILE_DIR)/8_global_route.odb: $(TILE_DIR)/stamps/global_route.sha
	$(call tile_run,global_route,flow/tile/global_route.tcl,KIT_CORNERS='$(TILE_CORNERS)' \
	  IN_DB=$(TILE_DIR)/7_cts.odb SDC_FILE=$(TILE_SDC) OUT_DB=$@ REPORT_DIR=$(TILE_DIR)/reports)

$(eval $(call tile_stage,detail_route,$(TILE_DIR)/8_global_route.odb flow/tile/detail_route.tcl $(TILE_ROUTE_COMMON), \
  $(TILE_CORNER_KIT) TILE_MIN_ROUTING_LAYER TILE_MAX_ROUTING_LAYER TILE_ROUTE_THREADS TILE_ROUTE_SEED TILE_FILL_CELLS))
$(TILE_DIR)/9_detail_route.odb: $(TILE_DIR)/stamps/detail_route.sha
	$(call tile_run,detail_route,flow/tile/detail_route.tcl,KIT_CORNERS='$(TILE_CORNERS)' \
	  IN_DB=$(TILE_DIR)/8_global_route.odb SDC_FILE=$(TILE_SDC) OUT_DB=$@ REPORT_DIR=$(TILE_DIR)/reports)

# final database, DEF and netlist
$(eval $(call tile_stage,finish,$(TILE_DIR)/9_detail_route.odb flow/tile/finish.tcl,TILE_PHYSICAL_CELLS))
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v &: $(TILE_DIR)/stamps/finish.sha
	$(call tile_run,finish,flow/tile/finish.tcl,IN_DB=$(TILE_DIR)/9_detail_route.odb OUT_DB=$(TILE_DIR)/final.odb \
	  OUT_DEF=$(TILE_DIR)/final.def OUT_NETLIST=$(TILE_DIR)/final.v)

# The hand-off reads the final database and DEF, or copies of them named on
# the command line.
TILE_FINAL_DB ?= $(TILE_DIR)/final.odb
TILE_FINAL_DEF ?= $(TILE_DIR)/final.def

# layout merged with the kit's cells by KLayout
$(eval $(call tile_stage,gds,$(TILE_FINAL_DEF) flow/common/gds.py,TILE_KIT_VTS))
$(TILE_DIR)/final.gds: $(TILE_DIR)/stamps/gds.sha
	mkdir -p $(TILE_DIR)/logs
	$(TILE_GDS_PYTHON) flow/common/gds.py --def $(TILE_FINAL_DEF) --tech $(TILE_KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TILE_KIT_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS) --gds $(TILE_CELL_GDS) \
	  --top xtc_tile --out $@.new > $(TILE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/gds.log; exit 1; }
	mv $@.new $@

# Hand-off views from the final database, each corner in a session of its
# own and from constraints without input drivers. The LEF and both netlists
# come with the slow corner.
lc = $(shell echo $(1) | tr A-Z a-z)
TILE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/xtc_tile_$(call lc,$(corner)).lib)
TILE_SPEFS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/xtc_tile_$(call lc,$(corner)).spef)
TILE_VIEWS = $(TILE_DIR)/xtc_tile.lef $(TILE_DIR)/xtc_tile.v $(TILE_DIR)/xtc_tile_pg.v $(TILE_LIBS) $(TILE_SPEFS)
$(eval $(call tile_stage,views,$(TILE_FINAL_DB) flow/tile/views.tcl flow/common/lib_merge.py flow/tile/corners.tcl \
  flow/common/stage_checks.tcl $(TILE_SDC_FILES),TILE_KIT_VTS TILE_VIEW_CORNERS TILE_PHYSICAL_CELLS))
$(TILE_VIEWS) &: $(TILE_DIR)/stamps/views.sha
	$(call tile_run,views_ss,flow/tile/views.tcl,KIT_CORNERS=SS IN_DB=$(TILE_FINAL_DB) SDC_FILE=$(TILE_VIEW_SDC) \
	  OUT_SPEF=$(TILE_DIR)/xtc_tile_ss.spef OUT_LIB=$(TILE_DIR)/xtc_tile_ss.lib OUT_LEF=$(TILE_DIR)/xtc_tile.lef \
	  OUT_NETLIST=$(TILE_DIR)/xtc_tile.v OUT_PG_NETLIST=$(TILE_DIR)/xtc_tile_pg.v,views)
	$(foreach corner,$(filter-out SS,$(TILE_VIEW_CORNERS)),$(call tile_run,views_$(call lc,$(corner)),flow/tile/views.tcl, \
	  KIT_CORNERS=$(corner) IN_DB=$(TILE_FINAL_DB) SDC_FILE=$(TILE_VIEW_SDC) \
	  OUT_SPEF=$(TILE_DIR)/xtc_tile_$(call lc,$(corner)).spef OUT_LIB=$(TILE_DIR)/xtc_tile_$(call lc,$(corner)).lib,views) &&) true

# spare cells by instance and site, for a later change in metal alone
TILE_SPARES = $(TILE_DIR)/xtc_tile_spares.txt
$(eval $(call tile_stage,spares,$(TILE_FINAL_DB) flow/tile/spare_list.tcl,))
$(TILE_SPARES): $(TILE_DIR)/stamps/spares.sha
	$(call tile_run,spares,flow/tile/spare_list.tcl,IN_DB=$(TILE_FINAL_DB) OUT_FILE=$@)

# Constraints of each mode at each corner, with every object a port or a
# clock, to be read beside the LEF and that corner's Liberty
TILE_MODES = $(ALL_MODES)
TILE_PORT_SDCS = $(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_VIEW_CORNERS), \
  $(TILE_DIR)/xtc_tile_$(mode)_$(call lc,$(corner)).sdc))
$(eval $(call tile_stage,port_sdc,$(TILE_FINAL_DB) $(TILE_SPEFS) flow/common/port_sdc.tcl flow/common/kit.tcl \
  $(foreach mode,$(TILE_MODES),constraints/xtc_tile.$(mode).sdc) $(CONSTRAINT_BASE),TILE_KIT_VTS))
$(TILE_PORT_SDCS) &: $(TILE_DIR)/stamps/port_sdc.sha
	$(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_VIEW_CORNERS),$(call tile_run,port_sdc_$(mode)_$(call lc,$(corner)), \
	  flow/common/port_sdc.tcl,KIT_CORNER=$(corner) IN_DB=$(TILE_FINAL_DB) IN_SPEF=$(TILE_DIR)/xtc_tile_$(call lc,$(corner)).spef \
	  SDC_FILE=constraints/xtc_tile.$(mode).sdc OUT_SDC=$(TILE_DIR)/xtc_tile_$(mode)_$(call lc,$(corner)).sdc,port_sdc) &&)) true

# picture of the routed tile
$(eval $(call tile_stage,final_image,$(TILE_DIR)/final.def flow/tile/final_image.tcl flow/common/kit.tcl, \
  $(TILE_KIT) TILE_IMAGE_WIDTH))
$(TILE_DIR)/xtc_tile_final.png: $(TILE_DIR)/stamps/final_image.sha
	(. ./$(TILE_DIR)/stamps/final_image.env && QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE_DIR)/final.def \
	  OUT_IMAGE=$@ $(OPENROAD) -no_splash -exit flow/tile/final_image.tcl) \
	  > $(TILE_DIR)/logs/final_image.log 2>&1 || { tail -n 20 $(TILE_DIR)/logs/final_image.log; exit 1; }

# scripted registers and the other floorplan targets on the routed tile
$(eval $(call tile_stage,final_check,$(TILE_DIR)/final.def flow/tile/slice_plan.tcl \
  checks/layout_check.py $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env,TILE_KIT_VTS))
$(TILE_DIR)/reports/final_check.txt: $(TILE_DIR)/stamps/final_check.sha
	$(TILE_CHECK) --def $(TILE_DIR)/final.def \
	  --settings $(TILE_DIR)/stamps/floorplan.env $(TILE_DIR)/stamps/scan_stitch.env > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: tile_cts tile_global_route tile_route tile_final tile_gds tile_views tile_final_image tile_final_check
tile_cts: $(TILE_DIR)/7_cts.odb
tile_global_route: $(TILE_DIR)/8_global_route.odb
tile_route: $(TILE_DIR)/9_detail_route.odb
tile_final: $(TILE_DIR)/final.def
tile_gds: $(TILE_DIR)/final.gds
tile_views: $(TILE_VIEWS) $(TILE_PORT_SDCS) $(TILE_SPARES)
tile_final_image: $(TILE_DIR)/xtc_tile_final.png
tile_final_check: $(TILE_DIR)/reports/final_check.txt
