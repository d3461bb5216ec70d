# Release 1.1: the functional ECO on the top's final 1.0 database. The RTL,
# testbench and model of 1.1 are release 1.0's with eco/adair_xtc_eco1.patch
# applied, in a copy under the ECO's build folder.
ECO_NAME = adair_xtc_eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = build/$(ECO_NAME)/src
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_SOURCE_TREES = rtl tb model tests/model

$(eval $(call content_stamp,$(ECO_SRC)/../stamps/src.sha,$(ECO_PATCH) $(shell find $(ECO_SOURCE_TREES) -type f -not -name '*.pyc' | sort)))
$(ECO_SRC)/applied: $(ECO_SRC)/../stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/../patch.log
	touch $@

# What the ECO's sign-off reads beside its layout: the patched sources, and
# synthesis of them as the reference of equivalence.
.PHONY: eco-src eco_reference
eco-src: $(ECO_SRC)/applied
eco_reference: eco-src $(ECO_SYNTH_DIR)/synth.v

# layout: the patch is placed into the top's final 1.0 database
ECO_BASE_DIR = build/adair_xtc
ECO_START_DB = $(ECO_BASE_DIR)/final.odb
ECO_START_CHAINS = $(ECO_BASE_DIR)/scan_chains.txt
ECO_SITES = $(ECO_BASE_DIR)/pass_through_sites.txt
ECO_KIT_VTS = $(TOP_KIT_VTS)
ECO_KIT_CORNER = SS
ECO_THREADS = $(THREADS)

# $(call eco_stage,STAGE,INPUTS,SETTINGS) stamps a stage's inputs and settings
define eco_stage
$(ECO_DIR)/stamps/$(1).env: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(3),"export $(name:ECO_%=%)='$($(name))'") > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
$(call content_stamp,$(ECO_DIR)/stamps/$(1).sha,$(2) $(ECO_DIR)/stamps/$(1).env)
$(ECO_DIR)/stamps/$(1).sha: $(2) $(ECO_DIR)/stamps/$(1).env
endef

# $(call eco_run,STAGE,SCRIPT,ENVIRONMENT) runs a stage with its settings
eco_run = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
  (. ./$(ECO_DIR)/stamps/$(1).env && $(3) $(PNR_RUN) $(2)) > $(ECO_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(ECO_DIR)/logs/$(1).log; exit 1; }

$(ECO_DIR)/patch_cells.tcl: $(ECO_SYNTH_DIR)/patch/synth.v flow/eco/patch_cells.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/patch_cells.py $< -o $@

ECO_KIT_CORNERS = $(TOP_KIT_CORNERS)
ECO_SRAM_LIBS = $(TOP_SRAM_LIBS)
ECO_TILE_LIB_SS = $(TOP_TILE_LIB_SS)
ECO_TILE_LIB_FF = $(TOP_TILE_LIB_FF)
ECO_DONT_USE_CELLS = $(TOP_DONT_USE_CELLS)
ECO_ROUTE_HOOKS = $(TOP_ROUTE_HOOKS)
ECO_ROUTE_THREADS = $(TOP_ROUTE_THREADS)
ECO_ROUTE_SEED = $(TOP_ROUTE_SEED)
ECO_PASS_BOTTOM_LAYER = $(TOP_PASS_BOTTOM_LAYER)
ECO_PASS_TOP_LAYER = $(TOP_PASS_TOP_LAYER)
ECO_MIN_ROUTING_LAYER = $(TOP_MIN_ROUTING_LAYER)
ECO_MAX_ROUTING_LAYER = $(TOP_MAX_ROUTING_LAYER)
ECO_FILL_CELLS = $(TOP_FILL_CELLS)
ECO_PHYSICAL_CELLS = $(TOP_PHYSICAL_CELLS)
ECO_SETUP_MARGIN = 50
ECO_HOLD_MARGIN = 10
ECO_ROUTE_KIT = ECO_KIT_VTS ECO_KIT_CORNERS ECO_SRAM_LIBS ECO_TILE_LIB_SS ECO_TILE_LIB_FF ECO_DONT_USE_CELLS ECO_THREADS \
  ECO_ROUTE_HOOKS ECO_ROUTE_THREADS ECO_ROUTE_SEED ECO_PASS_BOTTOM_LAYER ECO_PASS_TOP_LAYER ECO_MIN_ROUTING_LAYER \
  ECO_MAX_ROUTING_LAYER ECO_FILL_CELLS
ECO_ROUTE_COMMON = flow/top/session.tcl flow/top/route_checks.tcl flow/common/stage_checks.tcl flow/eco/protect.tcl \
  $(TOP_ROUTE_HOOKS) $(TOP_SDC) constraints/margins.sdc $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)

# the patch, its repair, and the routing of the nets that it changed
$(eval $(call eco_stage,route,$(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_SITES) \
  $(ECO_DIR)/patch_cells.tcl flow/eco/patch.tcl flow/eco/route.tcl $(ECO_ROUTE_COMMON), \
  $(ECO_ROUTE_KIT) ECO_SETUP_MARGIN ECO_HOLD_MARGIN))
$(ECO_DIR)/1_route.odb $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/patch_cells.txt $(ECO_DIR)/patch_nets.txt &: \
  $(ECO_DIR)/stamps/route.sha
	$(call eco_run,route,flow/eco/route.tcl,IN_DB=$(ECO_START_DB) PATCH_CELLS=$(ECO_DIR)/patch_cells.tcl \
	  IN_CHAINS=$(ECO_START_CHAINS) OUT_CHAINS=$(ECO_DIR)/scan_chains.txt OUT_CELLS=$(ECO_DIR)/patch_cells.txt \
	  OUT_NETS=$(ECO_DIR)/patch_nets.txt SDC_FILE=$(TOP_SDC) SITE_FILE=$(ECO_SITES) \
	  OUT_DB=$(ECO_DIR)/1_route.odb REPORT_DIR=$(ECO_DIR)/reports)

# extraction and the scripted repair on the routed wires
$(eval $(call eco_stage,extract,$(ECO_DIR)/1_route.odb flow/top/extract.tcl flow/top/session.tcl, \
  ECO_KIT_VTS ECO_KIT_CORNERS ECO_SRAM_LIBS ECO_TILE_LIB_SS ECO_TILE_LIB_FF ECO_THREADS))
$(ECO_DIR)/1_route.spef: $(ECO_DIR)/stamps/extract.sha
	$(call eco_run,extract,flow/top/extract.tcl,IN_DB=$(ECO_DIR)/1_route.odb OUT_SPEF=$@)

$(eval $(call eco_stage,repair,$(ECO_DIR)/1_route.odb $(ECO_DIR)/1_route.spef $(ECO_DIR)/patch_cells.txt \
  $(ECO_SITES) flow/eco/repair.tcl $(ECO_ROUTE_COMMON),$(ECO_ROUTE_KIT) ECO_SETUP_MARGIN \
  ECO_HOLD_MARGIN))
$(ECO_DIR)/2_repair.odb $(ECO_DIR)/new_cells.txt &: $(ECO_DIR)/stamps/repair.sha
	$(call eco_run,repair,flow/eco/repair.tcl,IN_DB=$(ECO_DIR)/1_route.odb IN_SPEF=$(ECO_DIR)/1_route.spef \
	  IN_CELLS=$(ECO_DIR)/patch_cells.txt OUT_CELLS=$(ECO_DIR)/new_cells.txt SDC_FILE=$(TOP_SDC) \
	  SITE_FILE=$(ECO_SITES) OUT_DB=$(ECO_DIR)/2_repair.odb REPORT_DIR=$(ECO_DIR)/reports)

# final database, DEF, netlist and pass-through sites, as for the top
$(eval $(call eco_stage,finish,$(ECO_DIR)/2_repair.odb flow/top/finish.tcl flow/top/route_checks.tcl, \
  ECO_PHYSICAL_CELLS))
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/pass_through_sites_final.txt &: \
  $(ECO_DIR)/stamps/finish.sha
	$(call eco_run,finish,flow/top/finish.tcl,IN_DB=$(ECO_DIR)/2_repair.odb OUT_DB=$(ECO_DIR)/final.odb \
	  OUT_DEF=$(ECO_DIR)/final.def OUT_NETLIST=$(ECO_DIR)/final.v SITE_FILE=$(ECO_DIR)/pass_through_sites_final.txt)

# The hand-off views, the GDS and the own checks come from the top's rules,
# run on the ECO's final database into a folder of the ECO's own.
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_VIEWS_DIR) TOP_FINAL_DB=$(ECO_DIR)/final.odb \
  TOP_FINAL_DEF=$(ECO_DIR)/final.def TOP_POWER_DEF=$(ECO_DIR)/final.def TOP_SIGNOFF_DIR=build/signoff/$(ECO_NAME)
ECO_CHECKS = CHECK_STAGE=final CHECK_TOP_NETLIST=$(ECO_DIR)/final.v CHECK_TOP_DEF=$(ECO_DIR)/final.def \
  CHECK_TOP_CHAINS=$(ECO_DIR)/scan_chains.txt CHECK_TOP_LAYOUT_CHAINS=$(ECO_DIR)/scan_chains.txt \
  CHECK_TOP_LAYOUT_SITES=$(ECO_SITES) FLAT_FINAL_TOP_NETLIST=$(ECO_DIR)/final.v

eco_gds: $(ECO_DIR)/final.def
	$(ECO_TOP_MAKE) top_gds

eco_views: $(ECO_DIR)/final.def
	$(ECO_TOP_MAKE) top_views

eco_readback: eco_views eco_gds
	$(ECO_TOP_MAKE) READBACK_LEVELS=adair_xtc readback

eco_checks: eco_views
	$(ECO_TOP_MAKE) $(ECO_CHECKS) -k scan_shift_top reset_sim slvt_share top_layout flat_timing

# The ECO keeps the grid, so its drop check takes the top's bumps: the list
# in its configuration is checked against its own final DEF.
eco_power_sources_check: $(ECO_DIR)/final.def flow/top/power_sources.py
	$(PYTHON) flow/top/power_sources.py --def $(ECO_DIR)/final.def --pitch $(TOP_BUMP_PITCH) --size $(TOP_BUMP_SIZE) \
	  --layer M9 --config signoff/$(ECO_NAME).toml --out $(ECO_DIR)/power_sources.toml

# picture of the ECO's cells on the routed top
$(ECO_DIR)/adair_xtc_eco1_cells.png: $(ECO_DIR)/final.def $(ECO_DIR)/new_cells.txt flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_VTS='$(TOP_KIT_VTS)' KIT_CORNER=SS EXTRA_LEFS='$(TOP_EXTRA_LEFS)' \
	  IN_DEF=$(ECO_DIR)/final.def NEW_CELLS=$(ECO_DIR)/new_cells.txt RESOLUTION=0.2 AREA='0 0 489.888 166.32' \
	  PICTURE=$@ $(OPENROAD) -no_init -gui flow/eco/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/picture.log; exit 1; }

eco_picture: $(ECO_DIR)/adair_xtc_eco1_cells.png

# The top's DRC deck runs on a drawn fifth of the die's windows. The ECO's
# GDS is checked on three further draws as well, side by side (make -j 3).
ECO_DRC_SEEDS = 1 2 3
ECO_DRC_CORES = 3
eco_drc_seeds: $(foreach seed,$(ECO_DRC_SEEDS),eco_drc_seed_$(seed))
	$(TOP_GDS_PYTHON) flow/eco/drc_windows.py --die $(ECO_DIR)/final.def \
	  $(foreach seed,0 $(ECO_DRC_SEEDS),build/signoff/$(ECO_NAME)$(if $(filter 0,$(seed)),,_drc_seed$(seed)))

# a sign-off folder without its report must fail the summary
drc_windows_bad:
	mkdir -p $(CHECK_BAD_DIR)/drc_windows/empty_run
	! $(TOP_GDS_PYTHON) flow/eco/drc_windows.py --die tests/cases/power_sources_bad.def \
	  $(CHECK_BAD_DIR)/drc_windows/empty_run > $(CHECK_BAD_DIR)/drc_windows.txt 2>&1
	grep -q '^FAIL drc windows: .*empty_run/report.json is missing' $(CHECK_BAD_DIR)/drc_windows.txt

checks_bad: drc_windows_bad

eco_drc_seed_%:
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only drc --seed $* -j $(ECO_DRC_CORES) \
	  --out build/signoff/$(ECO_NAME)_drc_seed$*

.PHONY: eco_route eco_repair eco_final eco_gds eco_views eco_checks eco_power_sources_check eco_drc_seeds drc_windows_bad eco_readback eco_picture
eco_route: $(ECO_DIR)/1_route.odb
eco_repair: $(ECO_DIR)/2_repair.odb
eco_final: $(ECO_DIR)/final.def
