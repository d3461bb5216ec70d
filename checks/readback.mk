# read-back of the hand-off views
READBACK_DIR = $(CHECK_TOP_DIR)/readback
READBACK_LEVELS = xtc_tile adair_xtc
READBACK_MODES = $(ALL_MODES)
READBACK_CORNERS = SS FF
READBACK_TECH = $(KIT_DIR)/KLayout/asap7.lyt
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The view may show up to 2 ps more slack than the level's own timing, for
# the interpolation of its tables. It may show less at an output by the
# clock spread that the head of the view's SDC states, plus those 2 ps: the
# SDC captures there at the early clock arrival of the register that the
# budgets count from for setup, and at the late one for hold, while the
# level's own timing takes the other. The largest spread stated in the file
# serves every port, so a port budgeted from a clock of smaller spread
# (the top's s_axi_aclk: 42.8 ps at SS against clk's 46.2 ps in 3.0) is
# allowed a few ps more than its own spread. An SDC that states no spread
# fails the comparison. The 2.0 views came out 44.8 ps less at a spread of
# 43.2 ps, the 3.0 views 47.8 ps less at 46.2 ps.
READBACK_OPTIMISM = 2

READBACK_xtc_tile_NETLIST = $(TILE_DIR)/xtc_tile.v
READBACK_xtc_tile_PG_NETLIST = $(TILE_DIR)/xtc_tile_pg.v
READBACK_xtc_tile_VIEWS = $(TILE_DIR)/xtc_tile
READBACK_xtc_tile_VTS = $(TILE_KIT_VTS)
READBACK_xtc_tile_GDS = $(TILE_DIR)/final.gds
READBACK_xtc_tile_MACRO_LIBS =
READBACK_adair_xtc_NETLIST = $(TOP_DIR)/adair_xtc.v
READBACK_adair_xtc_PG_NETLIST = $(TOP_DIR)/adair_xtc_pg.v
READBACK_adair_xtc_VIEWS = $(TOP_DIR)/adair_xtc
READBACK_adair_xtc_VTS = $(TOP_KIT_VTS)
READBACK_adair_xtc_GDS = $(TOP_DIR)/final.gds
READBACK_adair_xtc_MACRO_LIBS = $(SRAM_LIBS) $(TILE_DIR)/xtc_tile_%.lib

# $(call corner_libs,CORNER,VTS) names the kit's Liberty of the flavours at a corner
corner_libs = $(foreach vt,$(2),$(foreach group,AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz \
  SIMPLE_211120.lib.gz SEQ_220123.lib,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(group))))

# A result is kept whether it passes or fails, as long as its script ran to
# its summary line; the readback target judges them all. The pins' result is
# named in full, since the rule that writes it has the parent netlist too.
# $(call readback_result,COMMAND) runs a comparison into the target
readback_result = $(1) > $$@.new; grep -q '^read-back ' $$@.new || { cat $$@.new; exit 1; }; mv $$@.new $$@

# Pins: the ports of the level's netlist against the signal pins of the LEF
# and of the SS and FF Liberty, with their directions, and the supply pins of
# the LEF against the Liberty's. The netlist with supply pins must have those
# ports besides, and the same cells under the same names; its supply
# connections are not traced. The parent netlist gives every pin a port of
# its own name. Pin shapes are judged by the GDS check.
define readback_parent
$(call check_stage,$(READBACK_DIR)/$(1)_parent.sha,$(READBACK_$(1)_NETLIST) $(READBACK_$(1)_PG_NETLIST) \
  $(READBACK_$(1)_VIEWS).lef \
  $(foreach corner,$(READBACK_CORNERS),$(READBACK_$(1)_VIEWS)_$(call lc,$(corner)).lib) checks/readback_parent.py checks/netlist.py)
$(READBACK_DIR)/$(1)_parent.v $(READBACK_DIR)/$(1)_pins.txt &: $(READBACK_DIR)/$(1)_parent.sha
	mkdir -p $(READBACK_DIR)
	$(PYTHON) checks/readback_parent.py --netlist $(READBACK_$(1)_NETLIST) \
	  --pg-netlist $(READBACK_$(1)_PG_NETLIST) --block $(1) \
	  --lef $(READBACK_$(1)_VIEWS).lef --liberty $(foreach corner,$(READBACK_CORNERS),$(READBACK_$(1)_VIEWS)_$(call lc,$(corner)).lib) \
	  -o $(READBACK_DIR)/$(1)_parent.v > $(READBACK_DIR)/$(1)_pins.txt.new; \
	  grep -q '^read-back ' $(READBACK_DIR)/$(1)_pins.txt.new || { cat $(READBACK_DIR)/$(1)_pins.txt.new; exit 1; }
	mv $(READBACK_DIR)/$(1)_pins.txt.new $(READBACK_DIR)/$(1)_pins.txt
endef

# Timing: the worst setup and hold slack of the paths from every input and
# to every output, clocks left out. The level's own side reads its netlist
# and its SPEF of the corner under constraints/LEVEL.MODE.sdc; the top's reads
# the tile and the SRAMs as Liberty, as its sign-off does. The view side reads
# the LEF, the corner's Liberty and its port constraints around the parent
# netlist. Paths inside the level, the TT views, power, and the Liberty's
# slew and capacitance limits are not compared.
# $(call readback_timing,LEVEL,MODE,CORNER)
define readback_timing
$(call check_stage,$(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.sha,$(READBACK_$(1)_NETLIST) \
  $(READBACK_$(1)_VIEWS)_$(call lc,$(3)).spef $(subst %,$(call lc,$(3)),$(READBACK_$(1)_MACRO_LIBS)) \
  constraints/$(1).$(2).sdc constraints/$(1).func.sdc $(CONSTRAINT_BASE) checks/readback_timing.tcl)
$(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.txt: $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.sha
	mkdir -p $(READBACK_DIR)
	LIBS='$(call corner_libs,$(3),$(READBACK_$(1)_VTS)) $(subst %,$(call lc,$(3)),$(READBACK_$(1)_MACRO_LIBS))' \
	  LEFS= NETLISTS=$(READBACK_$(1)_NETLIST) SPEFS=$(READBACK_$(1)_VIEWS)_$(call lc,$(3)).spef TOP=$(1) \
	  SDC_FILE=constraints/$(1).$(2).sdc OUT_SLACKS=$$@.new $(STA) -threads $(THREADS) -no_splash -exit \
	  checks/readback_timing.tcl > $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.log 2>&1 \
	  || { tail -n 5 $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.log; exit 1; }
	mv $$@.new $$@

$(call check_stage,$(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.sha,$(READBACK_DIR)/$(1)_parent.v \
  $(READBACK_$(1)_VIEWS).lef $(READBACK_$(1)_VIEWS)_$(call lc,$(3)).lib \
  $(READBACK_$(1)_VIEWS)_$(2)_$(call lc,$(3)).sdc checks/readback_timing.tcl)
$(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.txt: $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.sha
	LIBS='$(call corner_libs,$(3),RVT) $(READBACK_$(1)_VIEWS)_$(call lc,$(3)).lib' \
	  LEFS='$(call kit_lefs,RVT) $(READBACK_$(1)_VIEWS).lef' NETLISTS=$(READBACK_DIR)/$(1)_parent.v SPEFS= \
	  TOP=$(1)_parent SDC_FILE=$(READBACK_$(1)_VIEWS)_$(2)_$(call lc,$(3)).sdc OUT_SLACKS=$$@.new \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit checks/readback_timing.tcl \
	  > $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.log 2>&1 \
	  || { tail -n 5 $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.log; exit 1; }
	mv $$@.new $$@

$(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3)).txt: $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.txt \
  $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.txt $(READBACK_$(1)_VIEWS)_$(2)_$(call lc,$(3)).sdc \
  checks/readback_compare.py
	$(call readback_result,$(PYTHON) checks/readback_compare.py --flat $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_block.txt \
	  --view $(READBACK_DIR)/$(1)_$(2)_$(call lc,$(3))_view.txt --label '$(1) $(2) $(3)' \
	  --optimism $(READBACK_OPTIMISM) --view-sdc $(READBACK_$(1)_VIEWS)_$(2)_$(call lc,$(3)).sdc)
endef

# GDS: one top cell named as the LEF's macro, its box against the LEF's size
# and origin, and for every LEF pin a label of its name inside one of its
# shapes on the same layer, with each of those shapes drawn there.
# Obstructions and the inner layout are not checked, since DRC and LVS are
# sign-off's.
define readback_gds
$(call check_stage,$(READBACK_DIR)/$(1)_gds.sha,$(READBACK_$(1)_GDS) $(READBACK_$(1)_VIEWS).lef checks/readback_gds.py)
$(READBACK_DIR)/$(1)_gds.txt: $(READBACK_DIR)/$(1)_gds.sha
	mkdir -p $(READBACK_DIR)
	$(call readback_result,$(READBACK_PYTHON) checks/readback_gds.py --gds $(READBACK_$(1)_GDS) \
	  --lef $(READBACK_$(1)_VIEWS).lef --tech $(READBACK_TECH) --label $(1))
endef

$(foreach level,$(READBACK_LEVELS),$(eval $(call readback_parent,$(level))))
$(foreach level,$(READBACK_LEVELS),$(eval $(call readback_gds,$(level))))
$(foreach level,$(READBACK_LEVELS),$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS), \
  $(eval $(call readback_timing,$(level),$(mode),$(corner))))))

# every result in one text for the hand-off
READBACK_RESULTS = $(foreach level,$(READBACK_LEVELS),$(READBACK_DIR)/$(level)_pins.txt $(READBACK_DIR)/$(level)_gds.txt \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS), \
  $(READBACK_DIR)/$(level)_$(mode)_$(call lc,$(corner)).txt)))
READBACK_TEXT = $(READBACK_DIR)/readback.txt
$(READBACK_TEXT): $(READBACK_RESULTS)
	cat $^ > $@
	grep '^read-back ' $@

.PHONY: readback
readback: $(READBACK_TEXT)
	@grep '^FAIL' $< || true
	! grep -q '^FAIL' $<

# Each read-back must be seen to fail on its bad case, on the item that the
# case breaks and on no other. The small block of the cases has a netlist with
# a port that neither view has, a netlist without supply pins given as the
# one with them, a Liberty whose setup on data_in is 100 ps short, and a LEF
# of its layout with the pin enable moved.
READBACK_BAD_DIR = $(CHECK_BAD_DIR)/readback
READBACK_CASE_LIBS = $(call corner_libs,SS,RVT)
readback_pins_bad:
	mkdir -p $(READBACK_BAD_DIR)
	! $(PYTHON) checks/readback_parent.py --netlist tests/cases/readback_extra_port.v --block readback_block \
	  --lef tests/cases/readback_block.lef --liberty tests/cases/readback_setup_short.lib \
	  -o $(READBACK_BAD_DIR)/extra_port_parent.v > $(READBACK_BAD_DIR)/pins.txt
	cat $(READBACK_BAD_DIR)/pins.txt
	grep -q '^FAIL LEF pins of readback_block: 1 pin differs, such as scan_out missing' $(READBACK_BAD_DIR)/pins.txt
	grep -q '^FAIL Liberty pins in tests/cases/readback_setup_short.lib: 1 pin differs, such as scan_out missing' \
	  $(READBACK_BAD_DIR)/pins.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/pins.txt)" = 2
	! $(PYTHON) checks/readback_parent.py --netlist tests/cases/readback_block.v --pg-netlist tests/cases/readback_block.v \
	  --block readback_block --lef tests/cases/readback_block.lef --liberty tests/cases/readback_setup_short.lib \
	  -o $(READBACK_BAD_DIR)/no_supply_parent.v > $(READBACK_BAD_DIR)/supply_pins.txt
	cat $(READBACK_BAD_DIR)/supply_pins.txt
	grep -q '^FAIL ports of tests/cases/readback_block.v: 2 pins differ, such as VDD missing, VSS missing' \
	  $(READBACK_BAD_DIR)/supply_pins.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/supply_pins.txt)" = 1

readback_timing_bad:
	mkdir -p $(READBACK_BAD_DIR)
	$(PYTHON) checks/readback_parent.py --netlist tests/cases/readback_block.v --block readback_block \
	  --lef tests/cases/readback_block.lef --liberty tests/cases/readback_setup_short.lib -o $(READBACK_BAD_DIR)/parent.v
	LIBS='$(READBACK_CASE_LIBS)' LEFS= NETLISTS=tests/cases/readback_block.v SPEFS=tests/cases/readback_block.spef \
	  TOP=readback_block SDC_FILE=tests/cases/readback_block.sdc OUT_SLACKS=$(READBACK_BAD_DIR)/block.txt \
	  $(STA) -threads $(THREADS) -no_splash -exit checks/readback_timing.tcl > $(READBACK_BAD_DIR)/block.log 2>&1
	LIBS='$(READBACK_CASE_LIBS) tests/cases/readback_setup_short.lib' \
	  LEFS='$(call kit_lefs,RVT) tests/cases/readback_block.lef' NETLISTS=$(READBACK_BAD_DIR)/parent.v SPEFS= \
	  TOP=readback_block_parent SDC_FILE=tests/cases/readback_block.sdc OUT_SLACKS=$(READBACK_BAD_DIR)/view.txt \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit checks/readback_timing.tcl > $(READBACK_BAD_DIR)/view.log 2>&1
	! $(PYTHON) checks/readback_compare.py --flat $(READBACK_BAD_DIR)/block.txt --view $(READBACK_BAD_DIR)/view.txt \
	  --label 'readback_block func SS' --optimism $(READBACK_OPTIMISM) --view-sdc tests/cases/readback_block.sdc \
	  > $(READBACK_BAD_DIR)/timing.txt
	cat $(READBACK_BAD_DIR)/timing.txt
	grep -q '^FAIL readback_block func SS data_in: 1 of 1 ports differ, such as data_in setup +100.0 ps in the view' \
	  $(READBACK_BAD_DIR)/timing.txt
	grep -q '^PASS readback_block func SS enable: ' $(READBACK_BAD_DIR)/timing.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/timing.txt)" = 1
	# the sides exchanged: a view 100 ps short of the block, beyond the 10 ps
	# spread that the case's SDC states, and within a stated spread of 120 ps
	! $(PYTHON) checks/readback_compare.py --flat $(READBACK_BAD_DIR)/view.txt --view $(READBACK_BAD_DIR)/block.txt \
	  --label 'readback_block func SS' --optimism $(READBACK_OPTIMISM) --view-sdc tests/cases/readback_block.sdc \
	  > $(READBACK_BAD_DIR)/short.txt
	cat $(READBACK_BAD_DIR)/short.txt
	grep -q '^allowance readback_block func SS: the view may fall short by 12.0 ps, the clock spread of 10.0 ps' \
	  $(READBACK_BAD_DIR)/short.txt
	grep -q '^FAIL readback_block func SS data_in: 1 of 1 ports differ, such as data_in setup -100.0 ps in the view' \
	  $(READBACK_BAD_DIR)/short.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/short.txt)" = 1
	sed 's/, 40.0 to 50.0 ps\./, 40.0 to 160.0 ps./' tests/cases/readback_block.sdc > $(READBACK_BAD_DIR)/wide_spread.sdc
	$(PYTHON) checks/readback_compare.py --flat $(READBACK_BAD_DIR)/view.txt --view $(READBACK_BAD_DIR)/block.txt \
	  --label 'readback_block func SS' --optimism $(READBACK_OPTIMISM) --view-sdc $(READBACK_BAD_DIR)/wide_spread.sdc \
	  > $(READBACK_BAD_DIR)/wide.txt
	grep -q '^read-back readback_block func SS: PASS' $(READBACK_BAD_DIR)/wide.txt
	# an SDC that states no spread
	grep -v '^# Port delays take in' tests/cases/readback_block.sdc > $(READBACK_BAD_DIR)/no_spread.sdc
	! $(PYTHON) checks/readback_compare.py --flat $(READBACK_BAD_DIR)/block.txt --view $(READBACK_BAD_DIR)/view.txt \
	  --label 'readback_block func SS' --optimism $(READBACK_OPTIMISM) --view-sdc $(READBACK_BAD_DIR)/no_spread.sdc \
	  > $(READBACK_BAD_DIR)/no_spread.txt
	cat $(READBACK_BAD_DIR)/no_spread.txt
	grep -q '^FAIL readback_block func SS: .*no_spread.sdc states no clock spread' $(READBACK_BAD_DIR)/no_spread.txt

readback_gds_bad:
	mkdir -p $(READBACK_BAD_DIR)
	$(READBACK_PYTHON) flow/common/gds.py --def tests/cases/readback_block.def --tech $(READBACK_TECH) \
	  --lef $(call kit_lefs,RVT) --gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds --top readback_block \
	  --out $(READBACK_BAD_DIR)/block.gds > $(READBACK_BAD_DIR)/gds.log 2>&1
	! $(READBACK_PYTHON) checks/readback_gds.py --gds $(READBACK_BAD_DIR)/block.gds --lef tests/cases/readback_pin_moved.lef \
	  --tech $(READBACK_TECH) --label readback_block > $(READBACK_BAD_DIR)/gds.txt
	cat $(READBACK_BAD_DIR)/gds.txt
	grep -q '^FAIL readback_block GDS pins: 2 faults, such as enable: label M4 (3, 0.1) outside its LEF shapes' \
	  $(READBACK_BAD_DIR)/gds.txt
	grep -q '^PASS readback_block GDS size: ' $(READBACK_BAD_DIR)/gds.txt
	test "$$(grep -c '^FAIL' $(READBACK_BAD_DIR)/gds.txt)" = 1

.PHONY: readback_pins_bad readback_timing_bad readback_gds_bad readback_bad
readback_bad: readback_pins_bad readback_timing_bad readback_gds_bad
