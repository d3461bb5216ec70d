SHELL = /bin/bash
.DEFAULT_GOAL = all

include flow/common/stage.mk
include tools/tools.mk
include flow/tile/tile.mk
include flow/top/top.mk
include checks/checks.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR = build/ci

.PHONY: all place views model-test function function-tile early early-tile early-top ci

all: place views

place: tile_place top_place
views: tile_views

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# testbench on the RTL, as sign-off runs it
function:
	$(SIGNOFF) run signoff/adair_xtc.toml --only lock,design,bench --out $(CI_DIR)/function_top

function-tile:
	$(SIGNOFF) run signoff/xtc_tile.toml --only lock,design,bench --out $(CI_DIR)/function_tile

# constraints and taps before routing
early-tile: $(TILE_DIR)/6_detail_place.def
	$(SIGNOFF) run signoff/xtc_tile.toml --early $(TILE_DIR)/6_detail_place.def --out $(CI_DIR)/early_tile

early-top: $(TOP_NETLIST) tile_views_placed
	$(SIGNOFF) run signoff/adair_xtc.toml --early $(TOP_NETLIST) -D tile_views=$(TILE_PLACED_DIR) --out $(CI_DIR)/early_top

early: early-tile early-top

# what every landing must pass, each step counted
CI_STEPS = model-test function function-tile tile_place tile_check checks_bad equiv-tile early-tile early-top

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail = 0
