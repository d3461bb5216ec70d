SHELL = /bin/bash
.DEFAULT_GOAL = all

include flow/common/stage.mk
include tools/tools.mk
include flow/tile/tile.mk
include flow/top/top.mk
include checks/checks.mk
include checks/readback.mk
include checks/baseline.mk
include checks/spares.mk
include checks/power.mk
include checks/cycle_compare.mk
include checks/power_tables.mk
include checks/abstract.mk
include flow/common/pictures.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR = build/ci

.PHONY: all place views handoff signoff model-test function function-tile mutants early early-tile early-top ci

all: handoff

place: tile_place top_place
views: tile_views top_views

# the hand-off: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
handoff: tile_gds tile_views top_gds top_views

# Whole sign-off of both levels at both grades, from the built layouts,
# with the top's supply bumps checked against each final DEF. Then the
# tables that take sign-off's figures (pass-through sites and spare cells),
# and side by side three further draws of the top's DRC windows, the own
# checks on the final databases and the read-back of the hand-off views.
# Every step runs, and any failure fails the target. A release runs it with
# SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
SIGNOFF_TILE = xtc_tile xtc_tile_1200
SIGNOFF_TOP = adair_xtc adair_xtc_1200
SIGNOFF_CORES = 6
signoff_step = $(MAKE) --no-print-directory $(1) || touch $(CI_DIR)/signoff.failed
signoff: handoff
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/signoff.failed
	$(call signoff_step,-j 2 $(foreach name,$(SIGNOFF_TILE),signoff_run_$(name)))
	$(call signoff_step,top_power_sources_check)
	$(call signoff_step,-j 2 SIGNOFF_CORES=7 $(foreach name,$(SIGNOFF_TOP),signoff_run_$(name)))
	$(call signoff_step,top_signoff_tables)
	$(call signoff_step,-k -j 8 TOP_DRC_CORES=4 CHECK_STAGE=final top_drc_draws checks spare_check \
	  readback cycle_compare abstract_compare)
	$(call signoff_step,-k release_tables power_tables)
	@test ! -e $(CI_DIR)/signoff.failed

# the two grades of a level run side by side, each with its own log
signoff_run_%:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(CI_DIR)/signoff_$*.log 2>&1; \
	  status=$$?; cat $(CI_DIR)/signoff_$*.log; exit $$status

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# testbench on the RTL, as sign-off runs it
function:
	$(SIGNOFF) run signoff/adair_xtc.toml --only lock,design,bench --out $(CI_DIR)/function_top

# coverage and mutants of the testbench on the RTL
mutants:
	$(SIGNOFF) run signoff/adair_xtc.toml --only coverage,mutants -j 8 --out $(CI_DIR)/mutants_top

function-tile:
	$(SIGNOFF) run signoff/xtc_tile.toml --only lock,design,bench --out $(CI_DIR)/function_tile

# the same at the 1.2 GHz grade's clock periods; CI runs the top's, and the
# tile's runs in make signoff
.PHONY: function-1200 function-tile-1200
function-1200:
	$(SIGNOFF) run signoff/adair_xtc_1200.toml --only lock,design,bench --out $(CI_DIR)/function_top_1200

function-tile-1200:
	$(SIGNOFF) run signoff/xtc_tile_1200.toml --only lock,design,bench --out $(CI_DIR)/function_tile_1200

# constraints and taps before routing
early-tile: $(TILE_DIR)/6_detail_place.def
	$(SIGNOFF) run signoff/xtc_tile_1200.toml --early $(TILE_DIR)/6_detail_place.def --out $(CI_DIR)/early_tile

early-top: $(TOP_NETLIST) tile_views_placed
	$(SIGNOFF) run signoff/adair_xtc_1200.toml --early $(TOP_NETLIST) -D tile_views=$(TILE_PLACED_DIR) --out $(CI_DIR)/early_top

early: early-tile early-top

# what every landing must pass, each step counted
CI_STEPS = model-test function function-tile function-1200 cycle_compare mutants tile_place tile_check checks_bad equiv-tile early-tile early-top \
  top_floorplan_check

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail = 0
