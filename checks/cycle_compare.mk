CYCLE_DIR = build/cycle_compare
PYTHON ?= python3

ifndef sim_run
include tools/sim.mk
endif

# $(call cycle_sources,RTL,OUT) writes the kit cell models, trace monitor
# and file list of one RTL tree
define cycle_sources
mkdir -p $(2)
kit_files=$$(grep -l '_ASAP7_75t_' $(1)/*.sv); \
  if [ -n "$$kit_files" ]; then $(PYTHON) checks/cell_models.py --netlist $$kit_files --lib $(CHECK_LIBS) -o $(2)/cells.v; \
  else echo '`timescale 1ns/1ps' > $(2)/cells.v; fi
$(PYTHON) checks/cycle_monitor.py --rtl $(1) --cells $(2)/cells.v -o $(2)
endef

# release 2.1's RTL, from the commit that folded its function into rtl/
CYCLE_REF_COMMIT = a9a3cbc
CYCLE_REF_DIR = $(CYCLE_DIR)/reference-$(CYCLE_REF_COMMIT)
$(CYCLE_REF_DIR)/files.f: design.json checks/cycle_monitor.py checks/cell_models.py
	rm -rf $(CYCLE_REF_DIR)
	mkdir -p $(CYCLE_REF_DIR)
	git archive -o $(CYCLE_REF_DIR)/rtl.tar $(CYCLE_REF_COMMIT) rtl
	tar -x -f $(CYCLE_REF_DIR)/rtl.tar -C $(CYCLE_REF_DIR)
	$(call cycle_sources,$(CYCLE_REF_DIR)/rtl,$(CYCLE_REF_DIR))

# Every bench run on the reference and on CYCLE_NEW_RTL, with each output of
# the top compared at every edge of both clocks. Four simulations run side
# by side, so each takes one thread.
CYCLE_NEW_RTL = rtl
CYCLE_RUNS =
CYCLE_JOBS = 4
CYCLE_TIMEOUT = 300
cycle_compare cycle_compare_bad: THREADS = 1

# $(call cycle_run,CURRENT_FILES,OUT,RUNS)
cycle_run = $(PYTHON) checks/cycle_compare.py --files $(CYCLE_REF_DIR)/files.f $(1) \
  --simulate '$(call sim_run,FILE_LIST,BENCH_TOP)' --jobs $(CYCLE_JOBS) --timeout $(CYCLE_TIMEOUT) \
  $(if $(3),--runs $(3)) -o $(2)

.PHONY: cycle_compare cycle_compare_bad
cycle_compare: $(CYCLE_REF_DIR)/files.f
	$(call cycle_sources,$(CYCLE_NEW_RTL),$(CYCLE_DIR)/current)
	rm -rf $(CYCLE_DIR)/runs
	$(call cycle_run,$(CYCLE_DIR)/current/files.f,$(CYCLE_DIR)/runs,$(CYCLE_RUNS))

# Bad case: column 5 loads BYPASS one clk edge late. The bench's conflicts
# run still passes on it, and the comparison must fail on the symbol outputs.
CYCLE_BAD_DIR = $(CYCLE_DIR)/late_config
CYCLE_BAD_RUNS = test=conflicts
CYCLE_BAD_PORT = sym_out_data
cycle_compare_bad: $(CYCLE_REF_DIR)/files.f
	rm -rf $(CYCLE_BAD_DIR)
	mkdir -p $(CYCLE_BAD_DIR)
	cp -r $(CYCLE_NEW_RTL) $(CYCLE_BAD_DIR)/rtl
	patch -s -d $(CYCLE_BAD_DIR) -p1 < tests/cases/cycle_late_config.patch
	$(call cycle_sources,$(CYCLE_BAD_DIR)/rtl,$(CYCLE_BAD_DIR)/current)
	! $(call cycle_run,$(CYCLE_BAD_DIR)/current/files.f,$(CYCLE_BAD_DIR)/runs,$(CYCLE_BAD_RUNS)) \
	  > $(CYCLE_BAD_DIR)/result.log 2>&1
	cat $(CYCLE_BAD_DIR)/result.log
	grep -q '^$(CYCLE_BAD_RUNS): FAIL at .*port $(CYCLE_BAD_PORT):' $(CYCLE_BAD_DIR)/result.log

checks_bad: cycle_compare_bad
