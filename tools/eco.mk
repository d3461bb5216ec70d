# Synthesis of release 1.1: the whole top from the patched RTL, which
# equivalence and sign-off take as the reference of the ECO, and the patch
# module that the ECO stage stitches into the 1.0 database. Both use the
# top's synthesis script and cells.
ECO_SYNTH_DIR = build/adair_xtc_eco1
ECO_RTL = $(patsubst rtl/%,$(ECO_SYNTH_DIR)/src/rtl/%,$(TOP_RTL))

# $(call eco_synth,OUT,TOP,SOURCES,SDC,BLACKBOXES,RESETS,STAMP_INPUTS)
define eco_synth
$(eval $(call content_stamp,$(1)/synth/inputs.sha,tools/synth.tcl tools/eco.mk constraints/margins.sdc $(4) $(7)))
$(1)/synth.v: $(1)/synth/inputs.sha
	rm -rf $(1)/synth/stages
	mkdir -p $(1)/synth
	SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_SDC=$(4) SYNTH_SOURCES="$(3)" SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$(call kit_libs,$(TOP_VT)) $(SRAM_LIBS)" SYNTH_LEFS="$(call kit_lefs,$(TOP_VT)) $(SRAM_LEFS)" \
	SYNTH_RC=$(KIT_DIR)/setRC.tcl THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }
	cat $(1)/synth/counts.txt
endef

$(eval $(call eco_synth,$(ECO_SYNTH_DIR),adair_xtc,$(ECO_RTL),constraints/adair_xtc.func.sdc,xtc_tile,\
  rst_n s_axi_aresetn,$(ECO_SYNTH_DIR)/src/applied $(ECO_RTL)))
$(eval $(call eco_synth,$(ECO_SYNTH_DIR)/patch,xtc_eco1_patch,eco/xtc_eco1_patch.sv,constraints/xtc_eco1_patch.sdc,,\
  s_axi_aresetn core_reset,eco/xtc_eco1_patch.sv))
$(ECO_SYNTH_DIR)/synth/inputs.sha: $(ECO_SYNTH_DIR)/src/applied

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_DIR)/synth.v $(ECO_SYNTH_DIR)/patch/synth.v
