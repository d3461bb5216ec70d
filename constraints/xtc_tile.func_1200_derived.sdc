# functional mode at the 1.2 GHz grade, tile budgets as derived
source [file join [file dirname [info script]] xtc_tile.func_1200.sdc]

# The wire from the tile pin to the top's pin is the same length at both
# grades, so its delay is added to the top's scaled budget rather than scaled
# with the period. These lines replace the sourced file's -max figures.
set scan_wire 180
set out_wire 112
set core [at_mean_arrival clk]

# scan ports
set_input_delay {*}$core -max [expr {$grade_figure(input) + $scan_wire}] [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max [expr {$grade_figure(output) + $scan_wire}] [get_ports scan_out]

# symbol outputs
set_output_delay {*}$core -max [expr {$grade_figure(output) + $out_wire}] [get_ports out_*]
