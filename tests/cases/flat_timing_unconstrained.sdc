# data_out has no output delay
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 25 -clock clk [get_ports data_in]
