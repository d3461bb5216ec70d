# A 30 ps clock, which no register-to-register path meets. Hold is met.
create_clock -name clk -period 30 [get_ports clk]
set_input_delay 25 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
