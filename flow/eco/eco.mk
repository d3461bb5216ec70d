# Release 2.1: the refused-command flag as a metal-only change of the top's
# final 2.0 layout. rtl/, tb/, model/ and doc/ stay release 2.0's; the
# patches in eco/ apply to a copy of them in the build folder.
ECO_DIR = build/adair_xtc_eco2
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/* model/*.py tests/model/* tests/cases/model/* doc/*.rst))

$(eval $(call content_stamp,$(ECO_DIR)/stamps/src.sha,$(ECO_SOURCES) $(ECO_PATCHES)))
$(ECO_SRC)/.patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model doc $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	cp -r tests/cases/model $(ECO_SRC)/tests/cases/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	touch $@

.PHONY: eco_src
eco_src: $(ECO_SRC)/.patched

# layout: the map binds spare cells of the top's final 2.0 database
ECO_BASE_DIR = build/adair_xtc
ECO_START_DB = $(ECO_BASE_DIR)/final.odb
ECO_START_DEF = $(ECO_BASE_DIR)/final.def
ECO_START_CHAINS = $(ECO_BASE_DIR)/scan_chains.txt
ECO_SITES = $(ECO_BASE_DIR)/pass_through_sites.txt
ECO_MAP = eco/refused.map
ECO_USED = eco/spares_used.txt
ECO_KIT_VTS = $(TOP_KIT_VTS)
ECO_KIT_CORNERS = $(TOP_KIT_CORNERS)
ECO_SRAM_LIBS = $(TOP_SRAM_LIBS)
ECO_TILE_LIB_SS = $(TOP_TILE_LIB_SS)
ECO_TILE_LIB_FF = $(TOP_TILE_LIB_FF)
ECO_DONT_USE_CELLS = $(TOP_DONT_USE_CELLS)
ECO_THREADS = $(THREADS)
ECO_ROUTE_HOOKS = $(TOP_ROUTE_HOOKS)
ECO_ROUTE_THREADS = $(TOP_ROUTE_THREADS)
ECO_ROUTE_SEED = $(TOP_ROUTE_SEED)
ECO_PASS_BOTTOM_LAYER = $(TOP_PASS_BOTTOM_LAYER)
ECO_PASS_TOP_LAYER = $(TOP_PASS_TOP_LAYER)
ECO_MIN_ROUTING_LAYER = $(TOP_MIN_ROUTING_LAYER)
ECO_MAX_ROUTING_LAYER = $(TOP_MAX_ROUTING_LAYER)
ECO_PHYSICAL_CELLS = $(TOP_PHYSICAL_CELLS)
ECO_ROUTE_KIT = ECO_KIT_VTS ECO_KIT_CORNERS ECO_SRAM_LIBS ECO_TILE_LIB_SS ECO_TILE_LIB_FF ECO_DONT_USE_CELLS ECO_THREADS \
  ECO_ROUTE_HOOKS ECO_ROUTE_THREADS ECO_ROUTE_SEED ECO_PASS_BOTTOM_LAYER ECO_PASS_TOP_LAYER ECO_MIN_ROUTING_LAYER \
  ECO_MAX_ROUTING_LAYER
ECO_ROUTE_COMMON = flow/top/session.tcl flow/top/route_checks.tcl flow/common/stage_checks.tcl $(TOP_ROUTE_HOOKS) \
  $(TOP_SDC) constraints/adair_xtc.func.sdc $(CONSTRAINT_BASE) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)

# $(call eco_stage,STAGE,INPUTS,SETTINGS) stamps a stage's inputs and settings
define eco_stage
$(ECO_DIR)/stamps/$(1).env: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(3),"export $(name:ECO_%=%)='$($(name))'") > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
$(call content_stamp,$(ECO_DIR)/stamps/$(1).sha,$(2) $(ECO_DIR)/stamps/$(1).env)
$(ECO_DIR)/stamps/$(1).sha: $(2) $(ECO_DIR)/stamps/$(1).env
endef

# $(call eco_run,STAGE,SCRIPT,ENVIRONMENT) runs a stage with its settings
eco_run = mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports && \
  (. ./$(ECO_DIR)/stamps/$(1).env && $(3) $(PNR_RUN) $(2)) > $(ECO_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 40 $(ECO_DIR)/logs/$(1).log; exit 1; }

# the spares bound and the changed nets routed
$(eval $(call eco_stage,route,$(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_SITES) $(ECO_MAP) flow/eco/spares.tcl \
  $(ECO_ROUTE_COMMON),$(ECO_ROUTE_KIT)))
$(ECO_DIR)/1_route.odb $(ECO_DIR)/eco_chains.txt $(ECO_DIR)/eco_nets.txt &: $(ECO_DIR)/stamps/route.sha
	$(call eco_run,route,flow/eco/spares.tcl,IN_DB=$(ECO_START_DB) MAP_FILE=$(ECO_MAP) IN_CHAINS=$(ECO_START_CHAINS) \
	  OUT_CHAINS=$(ECO_DIR)/eco_chains.txt OUT_NETS=$(ECO_DIR)/eco_nets.txt SDC_FILE=$(TOP_SDC) SITE_FILE=$(ECO_SITES) \
	  OUT_DB=$(ECO_DIR)/1_route.odb REPORT_DIR=$(ECO_DIR)/reports)

# final database, DEF, netlist and pass-through sites, as for the top
$(eval $(call eco_stage,finish,$(ECO_DIR)/1_route.odb flow/top/finish.tcl flow/top/route_checks.tcl, \
  ECO_PHYSICAL_CELLS))
$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/pass_through_sites_final.txt &: \
  $(ECO_DIR)/stamps/finish.sha
	$(call eco_run,finish,flow/top/finish.tcl,IN_DB=$(ECO_DIR)/1_route.odb OUT_DB=$(ECO_DIR)/eco.odb \
	  OUT_DEF=$(ECO_DIR)/eco.def OUT_NETLIST=$(ECO_DIR)/eco.v SITE_FILE=$(ECO_DIR)/pass_through_sites_final.txt)

.PHONY: eco_route eco_final
eco_route: $(ECO_DIR)/1_route.odb
eco_final: $(ECO_DIR)/eco.def

# The hand-off views, the GDS and the own checks come from the top's rules,
# run on the ECO's final database into a folder of the ECO's own.
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_VIEWS_DIR) TOP_FINAL_DB=$(ECO_DIR)/eco.odb \
  TOP_FINAL_DEF=$(ECO_DIR)/eco.def TOP_POWER_DEF=$(ECO_DIR)/eco.def TOP_CHAIN_LIST=$(ECO_DIR)/eco_chains.txt \
  TOP_SPARES_USED=$(ECO_USED) TOP_SIGNOFF_DIR=build/signoff/adair_xtc_eco2_1200 \
  TOP_PASS_SIGNOFF='build/signoff/adair_xtc_eco2 build/signoff/adair_xtc_eco2_1200'
ECO_CHECKS = CHECK_STAGE=final CHECK_TOP_NETLIST=$(ECO_DIR)/eco.v CHECK_TOP_DEF=$(ECO_DIR)/eco.def \
  CHECK_TOP_CHAINS=$(ECO_DIR)/eco_chains.txt CHECK_TOP_LAYOUT_CHAINS=$(ECO_DIR)/eco_chains.txt \
  CHECK_TOP_LAYOUT_SITES=$(ECO_SITES) FLAT_FINAL_TOP_NETLIST=$(ECO_DIR)/eco.v

.PHONY: eco eco_gds eco_views eco_signoff_tables eco_checks eco_spare_check eco_readback eco_power_sources_check \
  eco_drc_draws
eco: eco_src synth-eco eco_gds eco_views

eco_gds: $(ECO_DIR)/eco.def
	$(ECO_TOP_MAKE) top_gds

eco_views: $(ECO_DIR)/eco.def
	$(ECO_TOP_MAKE) top_views

eco_signoff_tables: eco_views
	$(ECO_TOP_MAKE) top_signoff_tables

eco_readback: eco_views eco_gds
	$(ECO_TOP_MAKE) -k READBACK_LEVELS=adair_xtc readback

eco_checks: eco_views eco_spare_check
	$(ECO_TOP_MAKE) $(ECO_CHECKS) -k scan_shift_top reset_sim $(ECO_VIEWS_DIR)/checks/slvt_share.txt top_layout \
	  flat_timing

# the used spares must be exactly those that the ECO names, the used flop on
# its chain
eco_spare_check: $(ECO_DIR)/eco.def
	$(MAKE) --no-print-directory spare_check_top SPARE_CHECK_DEF=$(ECO_DIR)/eco.def SPARE_CHECK_DB=$(ECO_DIR)/eco.odb \
	  SPARE_CHECK_CHAINS=$(ECO_DIR)/eco_chains.txt SPARE_CHECK_USED=$(ECO_USED) SPARE_CHECK_OUT=$(ECO_VIEWS_DIR)/checks/spares.txt

# The ECO keeps the grid, so its drop check takes the top's bumps, checked
# against its own final DEF.
eco_power_sources_check: $(ECO_DIR)/eco.def flow/top/power_sources.py
	$(PYTHON) flow/top/power_sources.py --def $(ECO_DIR)/eco.def --pitch $(TOP_BUMP_PITCH) --size $(TOP_BUMP_SIZE) \
	  --layer M9 --config signoff/adair_xtc.sources.toml --out $(ECO_DIR)/power_sources.toml

# three further draws of the DRC windows on the ECO's GDS
eco_drc_draws: eco_gds
	$(MAKE) --no-print-directory TOP_DIR=$(ECO_VIEWS_DIR) TOP_FINAL_DEF=$(ECO_DIR)/eco.def \
	  TOP_DRC_NAME=adair_xtc_eco2_1200 top_drc_draws

# picture of the ECO's layout with the spare groups and the used cells marked
.PHONY: eco_picture
eco_picture: $(ECO_DIR)/eco.def
	$(MAKE) --no-print-directory top_picture_marked TOP_PICTURE_DEF=$(ECO_DIR)/eco.def TOP_PICTURE_USED=$(ECO_USED) \
	  TOP_PICTURE=$(ECO_DIR)/adair_xtc_eco2_spares.png
