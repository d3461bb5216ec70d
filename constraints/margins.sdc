# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
# The layout's ECO stage sets eco_hold_margin and repairs to the hold
# uncertainty plus that margin, since a margin given to the repair itself
# also pads every endpoint that meets hold narrowly.
if {[info exists ::eco_hold_margin]} {
    set_clock_uncertainty -hold [expr {8 + $::eco_hold_margin}] [all_clocks]
} else {
    set_clock_uncertainty -hold 8 [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
