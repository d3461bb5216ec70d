# the parent of the small block's view, derated by 5% as the design is
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports {data_in enable}]
set_output_delay 300 -clock clk [get_ports data_out]
set_load 4 [get_ports data_out]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
