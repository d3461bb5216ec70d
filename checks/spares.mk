# A group is placed within about 6 um of the centre of its anchor registers,
# so the bound leaves room for legalization to move a cell a few rows.
SPARE_DISTANCE = 10
SPARE_CHECK = $(PYTHON) checks/spare_cells.py --lef $(call kit_lefs,$(CHECK_VTS)) --distance $(SPARE_DISTANCE)
SPARE_TOP_ANCHORS = --anchor 'west=u_control.u_register_core.' --anchor 'column(\d+)=gen_column[\1].u_feeder.'
SPARE_TILE_ANCHORS = --anchor '(cfg_\w+_q)=\1'

# A DEF holds no dont_touch, so the database's flags are listed beside it
# when there is one.
# $(call spare_flags,DB,FILE)
spare_flags = IN_DB=$(1) OUT_FILE=$(2).list HELD_FILE=$(2) $(PNR_RUN) flow/tile/spare_list.tcl > $(2).log 2>&1 \
  || { tail -n 20 $(2).log; exit 1; }

# A top layout, the release's by default. A change gives its own DEF, chain
# list and used spares, and the database if its flags are to be read:
#   make spare_check_top SPARE_CHECK_DEF=... SPARE_CHECK_CHAINS=... SPARE_CHECK_USED=... SPARE_CHECK_OUT=...
SPARE_CHECK_DEF ?= $(TOP_DIR)/final.def
SPARE_CHECK_CHAINS ?= $(TOP_DIR)/scan_chains.txt
SPARE_CHECK_USED ?=
SPARE_CHECK_DB ?= $(if $(filter $(TOP_DIR)/final.def,$(SPARE_CHECK_DEF)),$(TOP_DIR)/final.odb)
SPARE_CHECK_OUT ?= $(CHECK_TOP_DIR)/spares.txt
SPARE_CHECK_REPORT = $(dir $(SPARE_CHECK_OUT))spare_check.txt

spare_check_top:
	mkdir -p $(dir $(SPARE_CHECK_OUT))
	$(if $(SPARE_CHECK_DB),$(call spare_flags,$(SPARE_CHECK_DB),$(SPARE_CHECK_REPORT:.txt=.held)))
	$(SPARE_CHECK) --level top $(SPARE_TOP_ANCHORS) --def $(SPARE_CHECK_DEF) --chains $(SPARE_CHECK_CHAINS) \
	  $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED)) $(if $(SPARE_CHECK_DB),--held $(SPARE_CHECK_REPORT:.txt=.held)) \
	  -o $(SPARE_CHECK_OUT) > $(SPARE_CHECK_REPORT); status=$$?; cat $(SPARE_CHECK_REPORT); exit $$status

spare_check_tile:
	mkdir -p $(CHECK_TILE_DIR)
	$(call spare_flags,$(TILE_DIR)/final.odb,$(CHECK_TILE_DIR)/spare_check.held)
	$(SPARE_CHECK) --level tile $(SPARE_TILE_ANCHORS) --def $(TILE_DIR)/final.def --chains $(TILE_DIR)/scan_chains.txt \
	  --held $(CHECK_TILE_DIR)/spare_check.held -o $(CHECK_TILE_DIR)/spares.txt > $(CHECK_TILE_DIR)/spare_check.txt; \
	  status=$$?; cat $(CHECK_TILE_DIR)/spare_check.txt; exit $$status

spare_check: spare_check_tile spare_check_top

# bad cases, each failing for its own reason, beside the clean case and a
# change with its used spares, which must pass
SPARE_BAD_DIR = $(CHECK_BAD_DIR)/spares
# $(call spare_case,RESULT,DEF,CHAINS,OPTIONS) keeps the check's lines and exit status
spare_case = $(SPARE_CHECK) --level top $(SPARE_TOP_ANCHORS) --def tests/cases/spares_$(2).def \
  --chains tests/cases/spares_$(3).chains $(4) > $(SPARE_BAD_DIR)/$(1).txt; echo "exit $$?" >> $(SPARE_BAD_DIR)/$(1).txt
spare_expect = grep -q '$(2)' $(SPARE_BAD_DIR)/$(1).txt && grep -qx 'exit $(3)' $(SPARE_BAD_DIR)/$(1).txt \
  || { cat $(SPARE_BAD_DIR)/$(1).txt; exit 1; }

spare_check_bad:
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_case,clean,case,case,-o $(SPARE_BAD_DIR)/clean_list.txt)
	$(call spare_expect,clean,^PASS top spare check: 5 spare cells in 1 groups. 0 used. 0 failing,0)
	$(call spare_case,signal_input,signal_input,case)
	$(call spare_expect,signal_input,^FAIL top spares: spare_west_nand2x1_0 B is on status_n0. which no tie cell drives$$,1)
	$(call spare_case,loaded_output,loaded_output,case)
	$(call spare_expect,loaded_output,^FAIL top spares: spare_west_invx2_0 Y drives 1 loads on spare_load,1)
	$(call spare_case,far,far,case)
	$(call spare_expect,far,^FAIL top spares: group west: 5 cells.*. over 10 um$$,1)
	$(call spare_case,used,eco,eco,--used tests/cases/spares_eco_used.txt -o $(SPARE_BAD_DIR)/used_list.txt)
	$(call spare_expect,used,^PASS top spare check: 5 spare cells in 1 groups. 2 used. 0 failing,0)
	! grep -q 'spare_west_sdfhx1_0\|spare_west_nand2x1_0' $(SPARE_BAD_DIR)/used_list.txt
	$(call spare_case,unlisted_chain,eco,eco_unlisted,--used tests/cases/spares_eco_used.txt)
	$(call spare_expect,unlisted_chain,^FAIL top spares: spare_west_sdfhx1_1 is on a scan chain$$,1)
	$(call spare_case,unused_on_chain,eco,eco)
	$(call spare_expect,unused_on_chain,^FAIL top spares: spare_west_sdfhx1_0 is on a scan chain$$,1)

# pass-through site table with sign-off's fast corner report missing
pass_sites_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) flow/top/pass_sites.py --def tests/cases/pass_sites_case.def --signoff tests/cases/pass_sites_run \
	  -o $(CHECK_BAD_DIR)/pass_sites.txt > $(CHECK_BAD_DIR)/pass_sites.log
	grep -qx 'FAIL pass-through sites: missing report tests/cases/pass_sites_run/timing/func/FF/sta.tsv' \
	  $(CHECK_BAD_DIR)/pass_sites.log

.PHONY: spare_check spare_check_top spare_check_tile spare_check_bad pass_sites_bad
