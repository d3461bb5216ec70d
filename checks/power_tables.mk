# Power by level, kind and unit at both grades, from sign-off's power
# reports and the final netlists. The figures of release 2.0's layouts are
# the baseline that this tree's tables are compared with.
POWER_TABLES_DIR = build/power_tables
POWER_TABLES_BAD_DIR = $(POWER_TABLES_DIR)/bad

# $(call power_breakdown_inputs,BUILD,CONFIG_DIR,CONFIG_SUFFIX)
power_breakdown_inputs = \
  --tile-netlist $(1)/xtc_tile/final.v --tile-def $(1)/xtc_tile/final.def \
  --top-netlist $(1)/adair_xtc/final.v --top-def $(1)/adair_xtc/final.def \
  --grade 1.0625GHz $(1)/signoff/xtc_tile $(1)/signoff/adair_xtc $(2)/adair_xtc$(3).toml \
  --grade 1.2GHz $(1)/signoff/xtc_tile_1200 $(1)/signoff/adair_xtc_1200 $(2)/adair_xtc_1200$(3).toml

.PHONY: power20_tables power_tables power_breakdown_bad

# 2.0's tops ran from the configurations that add the traffic window
power20_tables:
	mkdir -p $(POWER20_DIR)
	rm -f $(POWER20_DIR)/power.json
	$(PYTHON) checks/power_breakdown.py $(call power_breakdown_inputs,$(POWER20_BUILD),$(POWER20_SRC)/signoff,.window) \
	  --json $(POWER20_DIR)/power.json > $(POWER20_DIR)/power.txt || { cat $(POWER20_DIR)/power.txt; false; }
	cat $(POWER20_DIR)/power.txt

power_tables:
	mkdir -p $(POWER_TABLES_DIR)
	rm -f $(POWER_TABLES_DIR)/power.json
	$(PYTHON) checks/power_breakdown.py $(call power_breakdown_inputs,build,signoff,) \
	  --baseline runs/power-2.0.json --json $(POWER_TABLES_DIR)/power.json \
	  > $(POWER_TABLES_DIR)/power.txt || { cat $(POWER_TABLES_DIR)/power.txt; false; }
	cat $(POWER_TABLES_DIR)/power.txt

# Bad cases: a run folder without its report, a report without a figure, a
# row of five fields, a negative switching power, an instance that the
# netlist lacks, rows that do not add up to the top's power, and a top that
# counted the tile by its Liberty power alone. The good case passes first,
# and again against its own figures as the baseline.
POWER_CASE = tests/cases/power_good
POWER_CASE_INPUTS = --tile-netlist $(POWER_CASE)/xtc_tile.v --tile-def $(POWER_CASE)/xtc_tile.def \
  --top-netlist $(POWER_CASE)/adair_xtc.v --top-def $(POWER_CASE)/adair_xtc.def
POWER_CASE_CONFIG = $(POWER_CASE)/signoff/adair_xtc.toml

power_breakdown_bad:
	mkdir -p $(POWER_TABLES_BAD_DIR)
	$(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile $(POWER_CASE)/top \
	  $(POWER_CASE_CONFIG) --json $(POWER_TABLES_BAD_DIR)/good.json > $(POWER_TABLES_BAD_DIR)/good.txt
	grep -qE '^feeders +2 +2\.903 +32\.2$$' $(POWER_TABLES_BAD_DIR)/good.txt
	grep -qE '^  hold buffers +0\.501 +5\.6$$' $(POWER_TABLES_BAD_DIR)/good.txt
	$(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile $(POWER_CASE)/top \
	  $(POWER_CASE_CONFIG) --baseline $(POWER_TABLES_BAD_DIR)/good.json > $(POWER_TABLES_BAD_DIR)/baseline.txt
	grep -qE '^logic +15\.614 +15\.614 +\+0\.0$$' $(POWER_TABLES_BAD_DIR)/baseline.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile $(POWER_CASE)/absent \
	  $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/missing.txt
	grep -q '^FAIL power breakdown: $(POWER_CASE)/absent/report.json is missing$$' $(POWER_TABLES_BAD_DIR)/missing.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_no_figure $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/figure.txt
	grep -q '^FAIL power breakdown: tests/cases/power_no_figure/report.json has no figure leakage_power_mw$$' \
	  $(POWER_TABLES_BAD_DIR)/figure.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_unparsed $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/unparsed.txt
	grep -q '^FAIL power breakdown: tests/cases/power_unparsed/power/instances.tsv:5: a row has 5 fields$$' \
	  $(POWER_TABLES_BAD_DIR)/unparsed.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_negative $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/negative.txt
	grep -q '^FAIL power breakdown: tests/cases/power_negative/power/instances.tsv:8: negative power for _5_$$' \
	  $(POWER_TABLES_BAD_DIR)/negative.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_absent $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/absent.txt
	grep -q '^FAIL power breakdown: tests/cases/power_absent/power/instances.tsv: 1 instance in neither .*adair_xtc.v nor its DEF, such as _7_$$' \
	  $(POWER_TABLES_BAD_DIR)/absent.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_sum $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/sum.txt
	grep -q "^FAIL power breakdown: case: the top's rows add to 9.108 mW, its power is 9.008 mW$$" \
	  $(POWER_TABLES_BAD_DIR)/sum.txt
	! $(PYTHON) checks/power_breakdown.py $(POWER_CASE_INPUTS) --grade case $(POWER_CASE)/tile \
	  tests/cases/power_macro $(POWER_CASE_CONFIG) > $(POWER_TABLES_BAD_DIR)/macro.txt
	grep -q '^FAIL power breakdown: case: macro_power_mw 8.110 differs from 1 tile and the SRAMs (14.716) by -44.89 %' \
	  $(POWER_TABLES_BAD_DIR)/macro.txt
	grep -h '^FAIL' $(POWER_TABLES_BAD_DIR)/missing.txt $(POWER_TABLES_BAD_DIR)/figure.txt \
	  $(POWER_TABLES_BAD_DIR)/unparsed.txt $(POWER_TABLES_BAD_DIR)/negative.txt $(POWER_TABLES_BAD_DIR)/absent.txt \
	  $(POWER_TABLES_BAD_DIR)/sum.txt $(POWER_TABLES_BAD_DIR)/macro.txt

checks_bad: power_breakdown_bad
