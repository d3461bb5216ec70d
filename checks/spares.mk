# A group is placed within about 6 um of the centre of its anchor registers,
# so the bound leaves room for legalization to move a cell a few rows.
SPARE_DISTANCE = 10
SPARE_CHECK = $(PYTHON) checks/spare_cells.py --lef $(call kit_lefs,$(CHECK_VTS)) --distance $(SPARE_DISTANCE)
SPARE_TOP_ANCHORS = --anchor 'west=u_control.u_register_core.' --anchor 'column(\d+)=gen_column[\1].u_feeder.'
SPARE_TILE_ANCHORS = --anchor '(cfg_\w+_q)=\1'

# Each top group takes a change the size of release 2.1's with room left.
# The tile keeps the groups of release 2.0.
SPARE_TOP_GROUP = --group-cells 'SDFHx1=4 INVx2=4 BUFx2=4 NAND2x1=6 NOR2x1=8 AND2x2=2 OR2x2=2'
SPARE_TILE_GROUP = --group-cells 'SDFHx1=4 INVx2=10 BUFx2=8 NAND2x1=6 NOR2x1=6 AND2x2=4 OR2x2=4'
SPARE_TOP = --level top $(SPARE_TOP_ANCHORS) $(SPARE_TOP_GROUP)
SPARE_TILE = --level tile $(SPARE_TILE_ANCHORS) $(SPARE_TILE_GROUP)

# A DEF holds no dont_touch, so the database's flags are listed beside it
# when there is one.
# $(call spare_flags,DB,FILE)
spare_flags = IN_DB=$(1) OUT_FILE=$(2).list HELD_FILE=$(2) $(PNR_RUN) flow/tile/spare_list.tcl > $(2).log 2>&1 \
  || { tail -n 20 $(2).log; exit 1; }

# A top layout, the release's by default. A change gives its own DEF, chain
# list and used spares, and the database if its flags are to be read:
#   make spare_check_top SPARE_CHECK_DEF=... SPARE_CHECK_CHAINS=... SPARE_CHECK_USED=... SPARE_CHECK_OUT=...
SPARE_CHECK_DEF ?= $(TOP_DIR)/final.def
SPARE_CHECK_PLACED ?= $(TOP_DIR)/6_detail_place.def
SPARE_CHECK_CHAINS ?= $(TOP_DIR)/scan_chains.txt
SPARE_CHECK_USED ?=
SPARE_CHECK_DB ?= $(if $(filter $(TOP_DIR)/final.def,$(SPARE_CHECK_DEF)),$(TOP_DIR)/final.odb)
SPARE_CHECK_OUT ?= $(CHECK_TOP_DIR)/spares.txt
SPARE_CHECK_REPORT = $(dir $(SPARE_CHECK_OUT))spare_check.txt

spare_check_top:
	mkdir -p $(dir $(SPARE_CHECK_OUT))
	$(if $(SPARE_CHECK_DB),$(call spare_flags,$(SPARE_CHECK_DB),$(SPARE_CHECK_REPORT:.txt=.held)))
	$(SPARE_CHECK) $(SPARE_TOP) --def $(SPARE_CHECK_DEF) --placed $(SPARE_CHECK_PLACED) --chains $(SPARE_CHECK_CHAINS) \
	  $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED)) $(if $(SPARE_CHECK_DB),--held $(SPARE_CHECK_REPORT:.txt=.held)) \
	  -o $(SPARE_CHECK_OUT) > $(SPARE_CHECK_REPORT); status=$$?; cat $(SPARE_CHECK_REPORT); exit $$status

spare_check_tile:
	mkdir -p $(CHECK_TILE_DIR)
	$(call spare_flags,$(TILE_DIR)/final.odb,$(CHECK_TILE_DIR)/spare_check.held)
	$(SPARE_CHECK) $(SPARE_TILE) --def $(TILE_DIR)/final.def --placed $(TILE_DIR)/6_detail_place.def \
	  --chains $(TILE_DIR)/scan_chains.txt --held $(CHECK_TILE_DIR)/spare_check.held -o $(CHECK_TILE_DIR)/spares.txt \
	  > $(CHECK_TILE_DIR)/spare_check.txt; status=$$?; cat $(CHECK_TILE_DIR)/spare_check.txt; exit $$status

spare_check: spare_check_tile spare_check_top

# Bad cases of both levels, each failing on its own item and nothing else,
# beside the clean layouts and a change with its used spares, which pass.
# A case's group holds 2 flops, an inverter and a NAND2.
SPARE_BAD_DIR = $(CHECK_BAD_DIR)/spares
SPARE_CASE_GROUP = --group-cells 'SDFHx1=2 INVx2=1'
SPARE_CASE_top = --level top $(SPARE_TOP_ANCHORS) $(SPARE_CASE_GROUP) --placed tests/cases/spares_placed.def
SPARE_CASE_tile = --level tile $(SPARE_TILE_ANCHORS) $(SPARE_CASE_GROUP) --placed tests/cases/spares_tile_placed.def
# $(call spare_case,LEVEL,RESULT,DEF,CHAINS,OPTIONS) keeps the check's lines and exit status
spare_case = $(SPARE_CHECK) $(SPARE_CASE_$(1)) --def tests/cases/$(3).def --chains tests/cases/$(4).chains $(5) \
  > $(SPARE_BAD_DIR)/$(1)_$(2).txt; echo "exit $$?" >> $(SPARE_BAD_DIR)/$(1)_$(2).txt
# $(call spare_pass,LEVEL,RESULT,SUMMARY) and $(call spare_fail,LEVEL,RESULT,LINE)
spare_pass = grep -q '^PASS $(1) spare check: $(3)$$' $(SPARE_BAD_DIR)/$(1)_$(2).txt \
  && grep -qx 'exit 0' $(SPARE_BAD_DIR)/$(1)_$(2).txt || { cat $(SPARE_BAD_DIR)/$(1)_$(2).txt; exit 1; }
spare_fail = grep -q '^FAIL $(1) spares: $(3)$$' $(SPARE_BAD_DIR)/$(1)_$(2).txt \
  && test "$$(grep -c '^FAIL' $(SPARE_BAD_DIR)/$(1)_$(2).txt)" = 2 \
  && grep -qx 'exit 1' $(SPARE_BAD_DIR)/$(1)_$(2).txt || { cat $(SPARE_BAD_DIR)/$(1)_$(2).txt; exit 1; }

spare_check_bad:
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_case,top,clean,spares_case,spares_case,--held tests/cases/spares_case.held -o $(SPARE_BAD_DIR)/top_list.txt)
	$(call spare_pass,top,clean,5 spare cells in 1 groups. 0 used. 1 tie nets. 0 failing)
	$(call spare_case,top,used,spares_used,spares_case_used,--used tests/cases/spares_case_used.txt -o $(SPARE_BAD_DIR)/top_used_list.txt)
	$(call spare_pass,top,used,5 spare cells in 1 groups. 2 used. 1 tie nets. 0 failing)
	! grep -q 'spare_west_sdfhx1_0\|spare_west_nand2x1_0' $(SPARE_BAD_DIR)/top_used_list.txt
	$(call spare_case,top,moved,spares_moved,spares_case)
	$(call spare_fail,top,moved,spare_west_invx2_0 is at (11.016. 9.18) N. placed at (10.8. 9.18) N)
	$(call spare_case,top,resized,spares_resized,spares_case)
	$(call spare_fail,top,resized,spare_west_nand2x1_0 is a NAND2xp5_ASAP7_75t_R. placed as a NAND2x1_ASAP7_75t_R)
	$(call spare_case,top,untied,spares_untied,spares_case)
	$(call spare_fail,top,untied,spare_west_invx2_0 A is on status_n0. not on its tie net spare_west_low_0 as placed)
	$(call spare_case,top,unfixed,spares_unfixed,spares_case)
	$(call spare_fail,top,unfixed,spare_west_sdfhx1_1 is PLACED. not FIXED)
	$(call spare_case,top,tie_shared,spares_tie_shared,spares_case)
	$(call spare_fail,top,tie_shared,tie net spare_west_low_0 gained 1 pins after placement. such as u_control.u_register_core.status_q.0.$$_DFF_P_ SI)
	$(call spare_case,top,off_tree,spares_off_tree,spares_case)
	$(call spare_fail,top,off_tree,spare_west_sdfhx1_0 CLK is on clk. which is no leaf of the clk tree)
	$(call spare_case,top,used_tied,spares_used_tied,spares_case_used,--used tests/cases/spares_case_used.txt)
	$(call spare_fail,top,used_tied,used spare_west_nand2x1_0 B is still tied on spare_west_low_0)
	$(call spare_case,top,used_off_chain,spares_used,spares_case,--used tests/cases/spares_case_used.txt)
	$(call spare_fail,top,used_off_chain,used spare_west_sdfhx1_0 is on no scan chain)
	$(call spare_case,top,unlisted_chain,spares_used,spares_unlisted,--used tests/cases/spares_case_used.txt)
	$(call spare_fail,top,unlisted_chain,spare_west_sdfhx1_1 is on a scan chain)
	$(call spare_case,top,on_chain,spares_case,spares_on_chain)
	$(call spare_fail,top,on_chain,spare_west_sdfhx1_1 is on a scan chain)
	$(call spare_case,top,loaded_output,spares_loaded_output,spares_case)
	$(call spare_fail,top,loaded_output,spare_west_invx2_0 Y drives 1 loads on status_inv_in. such as status_inv A)
	$(call spare_case,top,far,spares_far,spares_case,--placed tests/cases/spares_far.def)
	$(call spare_fail,top,far,group west: 5 cells.*. over 10 um)
	$(call spare_case,top,short,spares_case,spares_case,--group-cells 'SDFHx1=3 INVx2=1')
	$(call spare_fail,top,short,group west holds only 2 SDFHx1. against at least 3 SDFHx1. 1 INVx2)
	$(call spare_case,top,loose,spares_case,spares_case,--held tests/cases/spares_loose.held)
	$(call spare_fail,top,loose,1 spare cells are not dont_touch (SDFHx1_ASAP7_75t_R). such as spare_west_sdfhx1_1)
	$(call spare_case,tile,clean,spares_tile,spares_tile,--held tests/cases/spares_tile.held -o $(SPARE_BAD_DIR)/tile_list.txt)
	$(call spare_pass,tile,clean,5 spare cells in 1 groups. 0 used. 1 tie nets. 0 failing)
	$(call spare_case,tile,used,spares_tile_used,spares_tile_used,--used tests/cases/spares_tile_used.txt)
	$(call spare_pass,tile,used,5 spare cells in 1 groups. 2 used. 1 tie nets. 0 failing)
	$(call spare_case,tile,moved,spares_tile_moved,spares_tile)
	$(call spare_fail,tile,moved,spare_cfg_step_q_INVx2_0 is at (11.016. 9.18) N. placed at (10.8. 9.18) N)
	$(call spare_case,tile,resized,spares_tile_resized,spares_tile)
	$(call spare_fail,tile,resized,spare_cfg_step_q_NAND2x1_0 is a NAND2xp5_ASAP7_75t_R. placed as a NAND2x1_ASAP7_75t_R)
	$(call spare_case,tile,untied,spares_tile_untied,spares_tile)
	$(call spare_fail,tile,untied,spare_cfg_step_q_INVx2_0 A is on status_n0. not on its tie net spare_cfg_step_q_low_0 as placed)
	$(call spare_case,tile,unfixed,spares_tile_unfixed,spares_tile)
	$(call spare_fail,tile,unfixed,spare_cfg_step_q_SDFHx1_1 is PLACED. not FIXED)
	$(call spare_case,tile,off_tree,spares_tile_off_tree,spares_tile)
	$(call spare_fail,tile,off_tree,spare_cfg_step_q_SDFHx1_0 CLK is on clk. which is no leaf of the clk tree)
	$(call spare_case,tile,used_tied,spares_tile_used_tied,spares_tile_used,--used tests/cases/spares_tile_used.txt)
	$(call spare_fail,tile,used_tied,used spare_cfg_step_q_NAND2x1_0 B is still tied on spare_cfg_step_q_low_0)
	$(call spare_case,tile,used_off_chain,spares_tile_used,spares_tile,--used tests/cases/spares_tile_used.txt)
	$(call spare_fail,tile,used_off_chain,used spare_cfg_step_q_SDFHx1_0 is on no scan chain)
	$(call spare_case,tile,far,spares_tile_far,spares_tile,--placed tests/cases/spares_tile_far.def)
	$(call spare_fail,tile,far,group cfg_step_q: 5 cells.*. over 10 um)

# pass-through site table with sign-off's fast corner report missing
pass_sites_bad:
	mkdir -p $(CHECK_BAD_DIR)
	! $(PYTHON) flow/top/pass_sites.py --def tests/cases/pass_sites_case.def --signoff tests/cases/pass_sites_run \
	  -o $(CHECK_BAD_DIR)/pass_sites.txt > $(CHECK_BAD_DIR)/pass_sites.log
	grep -qx 'FAIL pass-through sites: missing report tests/cases/pass_sites_run/timing/func/FF/sta.tsv' \
	  $(CHECK_BAD_DIR)/pass_sites.log

.PHONY: spare_check spare_check_top spare_check_tile spare_check_bad pass_sites_bad
