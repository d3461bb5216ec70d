# clock, at 250 MHz while the chains shift
create_clock -name clk -period 4000 [get_ports clk]

source [file join [file dirname [info script]] margins.sdc]

# scan_en is left free, so its tree to the scan flops, the clock gates' test
# enables and the SRAM write blocking are timed from its port budget, along
# with the shift paths through the scan data pins.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port: the top's 1,000 ps outside the block plus 200 ps of its own
# wiring between its pins and the tile.
set_input_delay {*}$core -max 1200 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 1200 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
