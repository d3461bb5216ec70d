SHELL = /bin/bash
.DEFAULT_GOAL = all

include flow/common/stage.mk
include tools/tools.mk
include flow/tile/tile.mk
include flow/top/top.mk
include flow/eco/eco.mk
include checks/checks.mk
include checks/readback.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR = build/ci

.PHONY: all place views handoff signoff model-test function function-tile mutants early early-tile early-top ci

all: handoff

place: tile_place top_place
views: tile_views top_views

# the hand-off: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, and
# the pass-through register sites, of release 1.0 and of the top after the
# ECO of release 1.1
handoff: tile_gds tile_views top_gds top_views eco_gds eco_views eco_reference

# whole sign-off of both levels from the built layouts, with the top's supply
# bumps checked against its final DEF, then the own checks on the final
# databases, and the same for the ECO of release 1.1; every step runs, and
# any failure fails the target. The
# pass-through site table is written again with sign-off's slacks, and the
# worst paths of each session that sign-off timed are written out. A release
# runs it with SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff: handoff
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/signoff.failed
	$(SIGNOFF) run signoff/xtc_tile.toml -j 8 $(SIGNOFF_FLAGS) || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory top_power_sources_check || touch $(CI_DIR)/signoff.failed
	$(SIGNOFF) run signoff/adair_xtc.toml -j 8 $(SIGNOFF_FLAGS) || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory top_views || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory timing_paths LEVEL=xtc_tile || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory timing_paths LEVEL=adair_xtc || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory eco_power_sources_check || touch $(CI_DIR)/signoff.failed
	$(SIGNOFF) run signoff/adair_xtc_eco1.toml -j 8 $(SIGNOFF_FLAGS) || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory eco_views || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory timing_paths LEVEL=adair_xtc_eco1 || touch $(CI_DIR)/signoff.failed
	$(MAKE) --no-print-directory eco_checks || touch $(CI_DIR)/signoff.failed
	@test ! -e $(CI_DIR)/signoff.failed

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

# the same for release 1.1, on the patched copy; the model's tests run on a
# copy of it beside the committed vectors, which must not change
.PHONY: function-eco mutants-eco model-test-eco
function-eco: eco-src
	$(SIGNOFF) run signoff/adair_xtc_eco1.toml --only lock,design,bench --out $(CI_DIR)/function_eco

mutants-eco: eco-src
	$(SIGNOFF) run signoff/adair_xtc_eco1.toml --only coverage,mutants -j 4 --out $(CI_DIR)/mutants_eco

model-test-eco: eco-src
	rm -rf $(CI_DIR)/model_eco
	mkdir -p $(CI_DIR)/model_eco/tests/cases
	cp -r $(ECO_SRC)/model $(CI_DIR)/model_eco/
	cp -r $(ECO_SRC)/tests/model $(CI_DIR)/model_eco/tests/
	cp -r tests/cases/model $(CI_DIR)/model_eco/tests/cases/
	$(PYTHON) -m pytest -q $(CI_DIR)/model_eco/tests/model

# constraints and taps before routing
early-tile: $(TILE_DIR)/6_detail_place.def
	$(SIGNOFF) run signoff/xtc_tile.toml --early $(TILE_DIR)/6_detail_place.def --out $(CI_DIR)/early_tile

early-top: $(TOP_NETLIST) tile_views_placed
	$(SIGNOFF) run signoff/adair_xtc.toml --early $(TOP_NETLIST) -D tile_views=$(TILE_PLACED_DIR) --out $(CI_DIR)/early_top

early: early-tile early-top

# what every landing must pass, each step counted
CI_STEPS = model-test function function-tile mutants tile_place tile_check checks_bad equiv-tile early-tile early-top \
  top_floorplan_check model-test-eco function-eco

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail = 0
