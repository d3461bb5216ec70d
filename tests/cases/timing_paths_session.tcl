set ::so::libs [list "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz" "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz" "tests/cases/flat_timing_memory.lib"]
set ::so::spef "tests/cases/flat_timing_block.spef"
set ::so::sdc [list "tests/cases/flat_timing.sdc"]
set ::so::vars [list "SIGNOFF_CORNER" "SS" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "case"]
set ::so::root "."
