# the block's delay arcs held at 1.0, so that its paths are not derated
source [file join [file dirname [info script]] derate_case.sdc]
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */readback_block]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */readback_block]
