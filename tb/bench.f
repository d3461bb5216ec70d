rtl/xtc_pkg.sv
rtl/adair_xtc.sv
rtl/xtc_axi_port.sv
rtl/xtc_clock_gate.sv
rtl/xtc_coef_chain.sv
rtl/xtc_coef_store.sv
rtl/xtc_control.sv
rtl/xtc_deskew.sv
rtl/xtc_deskew_fifo.sv
rtl/xtc_feeder.sv
rtl/xtc_input_reg.sv
rtl/xtc_pass_through.sv
rtl/xtc_pilot_sequencer.sv
rtl/xtc_ram_256x128.sv
rtl/xtc_ram_256x32.sv
rtl/xtc_regfile_64x64.sv
rtl/xtc_register_core.sv
rtl/xtc_reset.sv
rtl/xtc_tile.sv
rtl/xtc_tile_lane.sv
rtl/xtc_tile_lms.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_64x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/xtc_tb_pkg.sv
tb/xtc_ref_model.sv
tb/adair_xtc_tb.sv
