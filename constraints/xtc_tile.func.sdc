source [file join [file dirname [info script]] grades.sdc]

# clock
create_clock -name clk -period $grade_figure(clk_period) [get_ports clk]

source [file join [file dirname [info script]] margins.sdc]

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

# Port budgets come from the top. A path between a top register and a tile
# register has the period less 30 ps of uncertainty (911 ps at the
# 1.0625 GHz grade), and each delay below is the share that the top spends
# on its side of the tile pin; the figures of both grades are in grades.sdc.

# The feeders stand in the south strip and drive the own tile and both
# neighbors up to about 60 um away: 470 ps outside and 441 ps inside at the
# 1.0625 GHz grade.
set feeder_inputs [get_ports {own_* lo_data hi_data}]
set_input_delay {*}$core -max $grade_figure(tile_feeder_input) $feeder_inputs
set_input_delay {*}$core -min 0 $feeder_inputs

# The reset, pilot, configuration and coefficient column registers stand
# right under the tile: the top's input budget outside either way.
set column_inputs [get_ports {rst_n pilot_ref cfg_* coef_in_* coef_snap}]
set_input_delay {*}$core -max $grade_figure(tile_column) $column_inputs
set_input_delay {*}$core -min 0 $column_inputs
set_output_delay {*}$core -max $grade_figure(tile_column) [get_ports coef_out_*]
set_output_delay {*}$core -min 0 [get_ports coef_out_*]

# out_ reaches the top's sym_out pins within about 10 um. Of the 488 ps that
# the top's 423 ps output budget leaves at the 1.0625 GHz grade, the top
# keeps 112 ps for that wire and its port buffer: 535 ps outside.
set_output_delay {*}$core -max $grade_figure(tile_out) [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# The scan ports join the top's scan pins in the middle of the south edge, up
# to 250 um and about 180 ps of buffered wire away: 376 + 180 ps in and
# 423 + 180 ps out at the 1.0625 GHz grade.
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max $grade_figure(tile_scan_input) $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $grade_figure(tile_scan_output) [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# In the layout flows scan_en is timed from the clock edge, so that its tree
# is built to the period and not to a port budget that shift mode relaxes.
if {[info exists ::scan_en_free]} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
