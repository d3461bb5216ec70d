# a 1 ns clock at the pin, every input 200 ps after it and the output due 300 ps before the next edge
# the head that a view's SDC gives, with a clock spread of 10 ps for the read-back's allowance
# Port delays take in the clock arrival at first_q/CLK, 40.0 to 50.0 ps.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports {data_in enable}]
set_output_delay 300 -clock clk [get_ports data_out]
set_load 4 [get_ports data_out]
