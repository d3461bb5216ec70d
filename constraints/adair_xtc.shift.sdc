# clocks, both at 250 MHz and in phase while the chains shift
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name s_axi_aclk -period 4000 [get_ports s_axi_aclk]

source [file join [file dirname [info script]] margins.sdc]

# The two clock ports may skew by 25 ps at the macro pins, so every path
# between the clocks carries that on top of the uncertainty, both ways.
set_clock_uncertainty -setup 55 -from clk -to s_axi_aclk
set_clock_uncertainty -setup 55 -from s_axi_aclk -to clk
set_clock_uncertainty -hold 33 -from clk -to s_axi_aclk
set_clock_uncertainty -hold 33 -from s_axi_aclk -to clk

# SRAM views are typical only, so their arcs carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x128}]

# scan_en is left free, so its tree to the scan flops, the clock gates' test
# enables and the SRAM write blocking are timed from its port budget, along
# with the shift paths through the scan data pins.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# register port
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan, chains 0 to 71 on clk and chain 72 on s_axi_aclk
set axi_chain 72
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 1000 [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi -min 0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi -max 1000 [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi -min 0 [get_ports "scan_out\[$axi_chain\]"]

# every other port, on clk
set core_inputs [get_ports {rst_n sym_in_* tx_in_*}]
set core_outputs [get_ports {sym_out_* tx_out_*}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
