# the check arcs derated again, on top of the derate that the view holds
source [file join [file dirname [info script]] derate_case.sdc]
set_timing_derate -cell_check -early 0.95
set_timing_derate -cell_check -late 1.05
