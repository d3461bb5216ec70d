# Synthesis of release 2.1: the whole top from the patched RTL, the
# reference against which equivalence and sign-off judge the ECO's netlist.
# It runs the top's synthesis script with the top's cells and constraints.
ECO_SYNTH_DIR = build/adair_xtc_eco2
ECO_RTL = $(patsubst rtl/%,$(ECO_SYNTH_DIR)/src/rtl/%,$(TOP_RTL))
ECO_SYNTH_SDC = constraints/adair_xtc.$(FLOW_MODE).sdc

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/synth/inputs.sha,tools/synth.tcl tools/synth.mk tools/eco.mk \
  $(CONSTRAINT_BASE) constraints/adair_xtc.func.sdc $(ECO_SYNTH_SDC) $(ECO_RTL)))
$(ECO_SYNTH_DIR)/synth/inputs.sha: $(ECO_SYNTH_DIR)/src/.patched
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/synth/stages
	mkdir -p $(ECO_SYNTH_DIR)/synth
	SYNTH_TOP=adair_xtc SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_SDC=$(ECO_SYNTH_SDC) SYNTH_SOURCES="$(ECO_RTL)" \
	SYNTH_BLACKBOXES="xtc_tile" SYNTH_RESETS="rst_n s_axi_aresetn" \
	SYNTH_LIBS="$(call kit_libs,$(TOP_VT)) $(SRAM_LIBS)" SYNTH_LEFS="$(call kit_lefs,$(TOP_VT)) $(SRAM_LEFS)" \
	SYNTH_RC=$(KIT_DIR)/setRC.tcl THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/synth/counts.txt

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_DIR)/synth.v
