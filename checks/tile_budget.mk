# derived tile budgets on the built layout
TILE_BUDGET_CONFIG = signoff/xtc_tile_1200_derived.toml
TILE_BUDGET_OUT = build/signoff/xtc_tile_1200_derived
TILE_BUDGET_CORNERS = SS TT FF

# Worst slack of the affected ports at a corner, from sign-off's timing table
# (one row an endpoint, with its worst start point). It fails when a group
# has no row.
define tile_port_slacks
awk -F '\t' -v corner=$(2) -v file=$(1) ' \
  $$1 == "slack" { \
    group = ""; \
    if ($$7 ~ /^scan_in/ && $$7 !~ /\//) group = "scan inputs"; \
    else if ($$6 ~ /^scan_out/ && $$6 !~ /\//) group = "scan outputs"; \
    else if ($$6 ~ /^out_/ && $$6 !~ /\//) group = "out_*"; \
    if (group == "") next; \
    key = group SUBSEP $$2; \
    if (!(key in worst) || $$5 + 0 < worst[key]) { worst[key] = $$5 + 0; path[key] = $$7 " to " $$6 } \
  } \
  END { \
    split("scan inputs|scan outputs|out_*", groups, "|"); \
    for (i = 1; i <= 3; i++) for (j = 1; j <= 2; j++) { \
      side = j == 1 ? "max" : "min"; \
      key = groups[i] SUBSEP side; \
      if (!(key in worst)) { printf "FAIL %s: no %s slack of %s\n", file, side, groups[i]; failed = 1; continue } \
      printf "%-3s %-13s %-6s %7.1f ps  %s\n", corner, groups[i], j == 1 ? "setup" : "hold", worst[key] * 1000, path[key] \
    } \
    exit failed \
  }' $(1)
endef

TILE_BUDGET_SLACKS = $(foreach corner,$(TILE_BUDGET_CORNERS), \
  $(call tile_port_slacks,$(TILE_BUDGET_OUT)/timing/func/$(corner)/sta.tsv,$(corner)) &&) true

tile_budget_derived:
	mkdir -p $(dir $(TILE_BUDGET_OUT))
	$(SIGNOFF) run $(TILE_BUDGET_CONFIG) --only timing --out $(TILE_BUDGET_OUT) -j 3 > $(TILE_BUDGET_OUT).log 2>&1; \
	  status=$$?; cat $(TILE_BUDGET_OUT).log; $(TILE_BUDGET_SLACKS) && exit $$status

# the slacks of the last run again, without running it
tile_budget_slacks:
	$(TILE_BUDGET_SLACKS)

# a missing timing table must fail
tile_budget_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(call tile_port_slacks,$(CHECK_BAD_DIR)/no_such_run/sta.tsv,SS) > $(CHECK_BAD_DIR)/tile_budget.txt 2>&1
	grep -q 'no_such_run/sta.tsv' $(CHECK_BAD_DIR)/tile_budget.txt

.PHONY: tile_budget_derived tile_budget_slacks tile_budget_bad
