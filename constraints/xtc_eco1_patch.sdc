# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name s_axi_aclk -period 1882 [get_ports s_axi_aclk]

source [file join [file dirname [info script]] margins.sdc]

# The patch's inputs are register outputs of the 1.0 netlist, except the
# register port's address, and its outputs reach registers across the die,
# so both ends keep most of the period for the wires.
set_input_delay -clock s_axi_aclk 847 [get_ports {s_axi_aresetn s_axi_arvalid araddr_word* awaddr_word*}]
set_input_delay -clock s_axi_aclk 150 [get_ports {port_state_n* read_ready_n}]
set_input_delay -clock clk 150 [get_ports {core_reset request_* pending_n response_valid_n}]
set_input_delay -clock clk 450 [get_ports {rdata_next* error_next adapt_next* bypass_next*}]
set_output_delay -clock clk 400 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
