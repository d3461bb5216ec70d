source flow/top/session.tcl
source flow/common/stage_checks.tcl
source flow/top/clock_trunk.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_top_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# The scan chains took the scan_out ports over from the tied buffers that
# synthesis put there. Those buffers now drive nets that keep the ports'
# names, which a written netlist shows as second drivers of the ports, so
# cells that drive nothing are taken out with their nets. Spare cells drive
# nothing by design and stay.
set removed 0
while 1 {
  set dead [lmap inst [$block getInsts] {
    expr {![$inst isBlock] && ![string match spare_* [$inst getName]] && [drives_nothing $inst] ? $inst : [continue]}
  }]
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "$removed cells that drive nothing taken out"

# Sign-off wants a buffer at every port that switches. The pass-through
# ports keep the repeaters that stand on their nets already.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their clock pins are taken off
# the clock here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAMS)} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk"} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend sram_clock_pins [list $inst $pins]
}

# columns: one for each tile, at its clock pin, and the west column
set columns {}
set tile_pins {}
set first_tile_west ""
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  lappend tile_pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
  set west [[$inst getBBox] xMin]
  if {$first_tile_west eq "" || $west < $first_tile_west} {
    set first_tile_west $west
  }
}
set index 0
foreach pin [lsort -real -index 0 $tile_pins] {
  lassign $pin x y iterm
  lappend columns [dict create name column_$index x $x y $y tile $iterm head_x $x]
  incr index
}
set west_x [expr {([[$block getCoreArea] xMin] + $first_tile_west) / 2.0 / $dbu}]
set west_column [dict create name column_west x $west_x y [dict get [lindex $columns 0] y] tile "" \
  head_x [dict get [lindex $columns 0] x]]

# register clock pins, taken before the trunk joins the clk net
set sinks [lmap iterm [[$block findNet clk] getITerms] {
  expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
}]

# The trunk runs along the south strip just below the tiles' clock pins,
# from the clk pin to a branch buffer midway between the outer tiles, and
# halves at each level down to one tap for every two tile columns.
set trunk_y [expr {[dict get [lindex $columns 0] y] - $::env(CLOCK_TRUNK_OFFSET)}]
set taps [trunk_branch clk_trunk [$block findNet clk] $columns $trunk_y]

# The west column hangs on the tap of the first tile. Its chain starts at
# that tap, so that the long wire west does not load the tile's clock pin.
lappend taps [list column_west [lindex $taps 0 1]]
lappend columns $west_column

# Each tile's clock pin sits on its tap. The column's registers get a
# tree of their own behind a delay chain that starts at the tap, so that they
# switch together with the tile's registers.
set column_heads {}
set column_delays {}
set column_nets {}
foreach column $columns {
  set name [dict get $column name]
  set tap [lindex [lsearch -inline -index 0 $taps $name] 1]
  if {[dict get $column tile] ne ""} {
    [dict get $column tile] disconnect
    [dict get $column tile] connect $tap
  }
  set net [add_clock_buffer clk_$name $::env(COLUMN_DELAY_BUFFER) [dict get $column head_x] $trunk_y $tap]
  dict set column_heads $name [$block findInst clk_${name}_buffer]
  dict set column_delays $name {}
  dict set column_nets $name $net
}

set column_pins {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] - x y
  set name [nearest_column $columns [expr {$x / double($dbu)}]]
  $iterm disconnect
  $iterm connect [dict get $column_nets $name]
  dict lappend column_pins $name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach column $columns {
  set name [dict get $column name]
  puts [format "%s: x %.1f um, %d registers" $name [dict get $column x] [llength [dict get $column_pins $name]]]
}
detailed_placement
estimate_parasitics -placement

# Trees are built below the column taps and at the s_axi_aclk port alone.
# Without the list the builder would buffer the trunk again.
set tree_nets [concat [lmap net [dict values $column_nets] { $net getName }] s_axi_aclk]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# The spare flops joined the tree as free sinks. They are held from here on
# like the other spare cells, so that no repair resizes them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the port at the head of a chain of buffers, or nothing
proc clock_port_of {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# leaf buffers: tree buffers that drive register clock pins
proc leaf_buffers {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS) || [clock_port_of $inst] ne $clock} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc distance {point inst} {
  lassign $point x y
  lassign [[$inst findITerm A] getAvgXY] - ax ay
  return [expr {abs($x - $ax) + abs($y - $ay)}]
}

# Each SRAM gets a leaf buffer of its own, fed where the nearest register
# leaf is fed, so that its clock pins switch with the registers around it.
# The buffer stands a gap away from the SRAM's edge. Next to the macro halo
# the rows end in M1 rail stubs beyond the last M5 strap, and a clock buffer
# there dropped its supply by 14 mV.
set leaves [leaf_buffers clk]
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $sram_clock_pins {
  lassign $entry inst pins
  lassign [[lindex $pins 0] getAvgXY] - x y
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves { list [distance [list $x $y] $leaf] $leaf }]] 0 1]
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set box [$inst getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {round($x + $outward * $::env(SRAM_CLOCK_BUFFER_GAP) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock pins fed beside [$nearest getName]"
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

# Every column's registers are delayed until they reach the mean of the
# tiles' registers (tap arrival plus the tile's own insertion), or the latest
# column if that is later, one buffer at a time at the slow corner. A buffer
# that overshoots by more than it gained is taken out again.
set tile_arrivals {}
foreach column $columns {
  if {[dict get $column tile] eq ""} {
    continue
  }
  set pin [get_pins [[[dict get $column tile] getInst] getName]/[[[dict get $column tile] getMTerm] getName]]
  set insertion [tile_insertion $::env(TILE_LIB_SS) [get_property $pin slew_max_rise]]
  set tile_registers [expr {[clock_pin_arrival $pin ss] + $insertion}]
  puts [format "%s: tile registers at %.1f ps" [dict get $column name] $tile_registers]
  lappend tile_arrivals $tile_registers
}
set arrivals [column_arrivals ss]
set target [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
set target [tcl::mathfunc::max $target {*}[dict values $arrivals]]
puts [format "column registers aimed at %.1f ps" $target]
set open [dict keys $arrivals]
set gaps {}
while {[llength $open]} {
  foreach name $open {
    set gap [expr {$target - [dict get $arrivals $name]}]
    if {[dict exists $gaps $name] && $gap < 0 && -$gap > [dict get $gaps $name]} {
      shorten_column $name
      set open [lsearch -all -inline -not -exact $open $name]
    } elseif {$gap > 0} {
      lengthen_column $name
      dict set gaps $name $gap
    } else {
      set open [lsearch -all -inline -not -exact $open $name]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [column_arrivals ss]
}

# The chains move in steps of a whole buffer, so the first buffer of each
# chain then takes the size that brings its column nearest the aim.
set choices {}
foreach master $::env(COLUMN_DELAY_SIZES) {
  dict for {name head} $column_heads {
    $head swapMaster [[ord::get_db] findMaster $master]
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {name arrival} [column_arrivals ss] {
    dict lappend choices $name [list [expr {abs($target - $arrival)}] $master]
  }
}
dict for {name sizes} $choices {
  [dict get $column_heads $name] swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $sizes] 0 1]]
}
detailed_placement
estimate_parasitics -placement

foreach scene {ss ff} {
  dict for {name arrival} [column_arrivals $scene] {
    puts [format "%s %s: registers at %.1f ps after %d delay buffers" $scene $name $arrival \
      [llength [dict get $column_delays $name]]]
  }
}

# The s_axi_aclk tree is short, so its root is delayed by a chain of tree
# buffers at the port until it matches the clk arrival at the slow corner.
set port_box [[$block findBTerm s_axi_aclk] getBBox]
set chain_x [expr {[$port_box xMax] / double($dbu) + 2}]
set chain_y [expr {[$port_box yMin] / double($dbu)}]
proc axi_lag {} {
  detailed_placement
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival s_axi_aclk ss]}]
}
set lag [axi_lag]
set count 0
while {$lag > 0 && $count < 64} {
  set last $lag
  set buffer [insert_buffer -net [get_nets s_axi_aclk] -buffer_cell $::env(AXI_DELAY_BUFFER) \
    -location [list $chain_x $chain_y] -buffer_name axi_clock_delay -net_name axi_clock_delay]
  incr count
  set lag [axi_lag]
}

# the last buffer stays only if it brought the trees closer
if {$count > 0 && -$lag > $last} {
  remove_buffers [get_full_name $buffer]
  incr count -1
  set lag [axi_lag]
}
foreach scene {ss ff} {
  puts [format "%s: clk %.1f ps, s_axi_aclk %.1f ps after %d delay buffers" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival s_axi_aclk $scene] $count]
}

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the trees stand.
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/cts_hold_before_repair.rpt

# timing repair
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
source flow/top/report_clocks.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/cts_paths.rpt

write_db $::env(OUT_DB)
