source [file join [file dirname [info script]] grades.sdc]

# clocks
create_clock -name clk -period $grade_figure(clk_period) [get_ports clk]
create_clock -name s_axi_aclk -period $grade_figure(axi_period) [get_ports s_axi_aclk]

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

# Scan shift is off in functional mode, so scan_en is held at 0. The layout
# flows set scan_en_free and leave it switching, so that the scan data pins
# get hold repair; its input delay is then 0 (below), since only shift mode
# times scan_en at sign-off.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# The timing views are written without input drivers (the views variant
# sets timing_views), because a driver here would be counted into every arc
# of the view.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# symbol streams and core reset
set_input_delay {*}$core -max $grade_figure(input) [get_ports {rst_n sym_in_*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n sym_in_*}]
set_output_delay {*}$core -max $grade_figure(output) [get_ports sym_out_*]
set_output_delay {*}$core -min 0 [get_ports sym_out_*]

# transmit pass-through
set_input_delay {*}$core -max $grade_figure(tx) [get_ports tx_in_*]
set_input_delay {*}$core -min 0 [get_ports tx_in_*]
set_output_delay {*}$core -max $grade_figure(tx) [get_ports tx_out_*]
set_output_delay {*}$core -min 0 [get_ports tx_out_*]

# register port
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_input_delay {*}$axi -max $grade_figure(axi) $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $grade_figure(axi) $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan, chains 0 to 71 on clk and chain 72 on s_axi_aclk
set axi_chain 72
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $grade_figure(input) $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $grade_figure(output) $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# In the layout flows scan_en is timed from the clock edge, so that its tree
# is built to the period and not to a port budget that shift mode relaxes.
if {[info exists ::scan_en_free]} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
set_input_delay {*}$axi -max $grade_figure(input) [get_ports "scan_in\[$axi_chain\]"]
set_input_delay {*}$axi -min 0 [get_ports "scan_in\[$axi_chain\]"]
set_output_delay {*}$axi -max $grade_figure(output) [get_ports "scan_out\[$axi_chain\]"]
set_output_delay {*}$axi -min 0 [get_ports "scan_out\[$axi_chain\]"]
