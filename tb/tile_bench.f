rtl/xtc_pkg.sv
rtl/xtc_clock_gate.sv
rtl/xtc_tile_lane.sv
rtl/xtc_tile_lms.sv
rtl/xtc_tile.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/xtc_tb_pkg.sv
tb/xtc_tile_tb.sv
