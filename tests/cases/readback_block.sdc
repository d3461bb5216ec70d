# a 1 ns clock at the pin, every input 200 ps after it and the output due 300 ps before the next edge
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports {data_in enable}]
set_output_delay 300 -clock clk [get_ports data_out]
set_load 4 [get_ports data_out]
