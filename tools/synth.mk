ifndef content_stamp
include flow/common/stage.mk
endif

# kit views at the slow corner, by Vt flavour
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_GROUPS = INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SRAMS = fakeregfile_64x64 fakeram7_256x32 fakeram_256x128
kit_libs = $(foreach vt,$(1),$(foreach group,$(KIT_GROUPS),$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
kit_lefs = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(1),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)

# sources, package first
TILE_RTL = rtl/xtc_pkg.sv $(sort $(wildcard rtl/xtc_tile*.sv)) rtl/xtc_clock_gate.sv
TOP_RTL = rtl/xtc_pkg.sv $(filter-out rtl/xtc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# SLVT stays out until timing asks for it, since it may make up at most 35%
# of the cells of each level
TILE_VT = RVT LVT
TOP_VT = RVT LVT

# $(call synth_rules,TOP,SOURCES,VT,BLACKBOXES,RESETS[,MODE])
define synth_rules
$(eval $(call content_stamp,build/$(1)/synth/inputs.sha,tools/synth.tcl tools/synth.mk $(CONSTRAINT_BASE) constraints/$(1).func.sdc constraints/$(1).$(or $(6),$(FLOW_MODE)).sdc $(2)))

build/$(1)/synth.v: build/$(1)/synth/inputs.sha
	rm -rf build/$(1)/synth/stages
	mkdir -p build/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_SDC=constraints/$(1).$(or $(6),$(FLOW_MODE)).sdc \
	SYNTH_SOURCES="$(2)" SYNTH_BLACKBOXES="$(4)" SYNTH_RESETS="$(5)" \
	SYNTH_LIBS="$(call kit_libs,$(3)) $(SRAM_LIBS)" SYNTH_LEFS="$(call kit_lefs,$(3)) $(SRAM_LEFS)" \
	SYNTH_RC=$(KIT_DIR)/setRC.tcl THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	sed -n "/FLOW-040\]/p" build/$(1)/synth/synth.log
	cat build/$(1)/synth/counts.txt
endef

# The tile is synthesized at the 1.0625 GHz grade, which gives the 1.0
# netlist. The netlist of the 1.2 GHz grade places in the 1.0 outline too,
# but ends 2.3% larger at global route for about 3 ps of slack, so the
# layout closes the faster grade from the 1.0 netlist with SLVT instead.
TILE_SYNTH_MODE = func
$(eval $(call synth_rules,xtc_tile,$(TILE_RTL),$(TILE_VT),,rst_n,$(TILE_SYNTH_MODE)))
$(eval $(call synth_rules,adair_xtc,$(TOP_RTL),$(TOP_VT),xtc_tile,rst_n s_axi_aresetn))

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: build/xtc_tile/synth.v
synth-top: build/adair_xtc/synth.v
