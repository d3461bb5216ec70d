set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $out_dir/synth
file mkdir $report_dir
set_thread_count $::env(THREADS)

# slow corner, with the SRAMs last because their views are in ns
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# wires
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC)

# Every flop needs a scan twin for the swap after the floorplan, so only
# DFFHQNx1 to x3 remain. Latches, flops with a set, clear or falling clock,
# the scan flops themselves and the sizes that the platform bars are out.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers stay one for one with the RTL and keep its polarity, so that
# equivalence and the sign-off register checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate that is always enabled would be swept, so every instantiated
# one is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesis aims with a late cell derate 5% above the constraints' to leave
# room for what placement and repair lose. The reports go back to 5%.
set_timing_derate -late -cell_delay 1.10
synthesize -stages $report_dir/stages
set_timing_derate -late -cell_delay 1.05

write_netlist $out_dir/synth.v
write_register_record $report_dir/registers.tsv
report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_cell_usage > $report_dir/cells.txt
report_memories > $report_dir/memories.txt

# counts, without SRAMs and hardened blocks
set cells 0
set flops 0
set buffers 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $name in $::env(SYNTH_BLACKBOXES)} {
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set counts [open $report_dir/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "buffers $buffers"
puts $counts "slvt $slvt"
puts $counts [format "slvt_share %.3f" [expr {$cells ? double($slvt) / $cells : 0}]]
puts $counts [format "area_um2 %.1f" $area]
close $counts
