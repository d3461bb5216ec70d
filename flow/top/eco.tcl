source flow/top/session.tcl
source flow/top/route_checks.tcl
source flow/common/stage_checks.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
read_top_constraints
route_nets_on_layers [pass_through_nets] $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)
set block [ord::get_db_block]

# timing on the extracted wires
foreach corner $kit_corners {
  read_spef -corner [string tolower $corner] $::env(IN_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco_before.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/eco_before.rpt

# the pins and places of each net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Hold into the first pass-through stage rests on the skew between clock
# leaves alone, so the register's input net is opened for a hold buffer. Its
# wire keeps the layers set above.
foreach inst [$block getInsts] {
  if {[regexp {stage1_q\\?\[\d+} [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 0
  }
}

# repair on the extracted wires
remove_fillers
set before [net_pins]
global_route -start_incremental

# The delay chain at the s_axi_aclk port was set at the tree stage on
# estimated wires, on which the long clk trunk comes out about 30 ps later
# than extracted while the short AXI tree hardly moves. On the extracted
# wires the chain is first shortened by whole buffers, leaving s_axi_aclk
# no earlier than clk at the slow corner, and its buffers are then resized
# one at a time. Every buffer is slower at SS than at FF, so a chain that
# ends early at both corners cannot be brought back within the bar at both.
proc output_arrival {inst scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 2 [get_pins [$inst getName]/Y]
  }
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

proc axi_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm s_axi_aclk] getNet]
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clock_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc axi_lags {} {
  lmap scene {ss ff} { expr {[mean_clock_arrival s_axi_aclk $scene] - [mean_clock_arrival clk $scene]} }
}

proc worst_lag {lags} {
  tcl::mathfunc::max {*}[lmap lag $lags { expr {abs($lag)} }]
}

set chain [axi_chain]
set lags [axi_lags]
set steps {}
if {[llength $chain] > 1} {
  foreach scene {ss ff} {
    lappend steps [expr {([output_arrival [lindex $chain end] $scene] - [output_arrival [lindex $chain 0] $scene]) \
      / ([llength $chain] - 1)}]
  }
}
set removed 0
if {[llength $steps] == 2} {
  while {$removed < [llength $chain] - 1 && [lindex $lags 0] - ($removed + 1) * [lindex $steps 0] >= 0} {
    incr removed
  }
}
if {$removed > 0} {
  remove_buffers [lmap inst [lrange $chain 0 [expr {$removed - 1}]] { $inst getName }]
}
puts [format "s_axi_aclk after clk by %.1f ps at SS and %.1f ps at FF, %d of %d delay buffers removed" \
  {*}[axi_lags] $removed [llength $chain]]

set chain [axi_chain]
set best [worst_lag [axi_lags]]
while 1 {
  set choice {}
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    foreach size $::env(AXI_DELAY_SIZES) {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set worst [worst_lag [axi_lags]]
      if {$worst < $best - 0.05} {
        set best $worst
        set choice [list $inst $size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {![llength $choice]} {
    break
  }
  lassign $choice inst size
  $inst swapMaster [[ord::get_db] findMaster $size]
  puts "[$inst getName] resized to $size"
}
puts [format "s_axi_aclk after clk by %.1f ps at SS and %.1f ps at FF after resizing" {*}[axi_lags]]

# The hold buffers on the pass-through segments were sized at the earlier
# stages on estimated wires, which put the segments tens of ps nearer their
# hold bound than the extracted layout does. They are taken out, and the
# repair below puts back those that the extracted wires call for.
set pass_hold {}
dict for {segment chains} [pass_segment_buffers] {
  foreach inst [concat {*}$chains] {
    if {[string match hold* [$inst getName]]} {
      lappend pass_hold [$inst getName]
    }
  }
}
if {[llength $pass_hold]} {
  remove_buffers $pass_hold
}
puts "[llength $pass_hold] hold buffers taken off the pass-through segments"

# The hold margin is in the constraints' uncertainty. A repair margin just
# under zero keeps the repair from padding the endpoints above it, which put
# 241 buffers on the west pass-through segment of release 2.0.
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin -0.01
detailed_placement

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$rerouted routed nets changed by the repair"

# fill and route again
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
check_placement -verbose
check_supplies
check_pass_sites $::env(SITE_FILE)
check_wires_over_tiles [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]
report_layer_misses
check_pass_layers [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]

write_db $::env(OUT_DB)
