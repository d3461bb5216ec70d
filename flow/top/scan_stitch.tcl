source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]

# held nets take scan loads too
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

# Chains take vertical strips of the domain's flops, up the strip's left half
# and down its right half. The pass-through registers stand in columns of one
# x, so flops are ordered by y within an x before the strips are cut, which
# keeps each scan hop between neighbours in a column.
proc stitch_top_chains {clock ports max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable [port_net scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master] || [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    [$inst findITerm SE] connect $enable
    if {[string match SDFH* $master]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  set flops [lsort -real -index 1 [lsort -real -index 2 $flops]]

  set count [llength $flops]
  set chain_count [llength $ports]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    if {[llength $strip] > $max_length} {
      error "chain [lindex $ports $chain] holds [llength $strip] flops, more than $max_length"
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $strip $half end]]]

    set previous [port_net "scan_in\[[lindex $ports $chain]\]"]
    set names {}
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      lappend names [$flop getName]
    }

    # the scan output was tied low until now
    set out [$block findBTerm "scan_out\[[lindex $ports $chain]\]"]
    $out disconnect
    $out connect $previous
    lappend chains $names
  }
  return $chains
}

set chain_file [open $::env(CHAIN_FILE) w]
foreach clock {clk s_axi_aclk} ports [list $::env(CORE_CHAINS) $::env(AXI_CHAINS)] {
  foreach names [stitch_top_chains $clock $ports $::env(SCAN_CHAIN_MAX_LENGTH)] port $ports {
    puts "scan stitch: scan_in\[$port\] heads [llength $names] $clock flops"
    foreach name $names {
      puts $chain_file "scan_in\[$port\] $name"
    }
  }
}
close $chain_file
remove_unloaded_ties

# A pass-through register whose next flop in its chain stands far away feeds
# it through a buffer placed beside the register, so that its output net stays
# a short pass-through net on M6 and M7. Left to repair, such a long scan hop
# was once buffered on the pass-through side, and its wire then ran on M5 as
# part of the pass-through net.
set tap_master [[ord::get_db] findMaster $::env(SCAN_TAP_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {stage[12]_q\\?\[\d+} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set net [[$inst findITerm QN] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[[$iterm getMTerm] getName] eq "SI" && abs($load_x - $x) + abs($load_y - $y) > $::env(SCAN_TAP_DISTANCE) * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set name [string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_scan
  set tap [odb::dbInst_create $block $tap_master ${name}_buffer]
  set scan_net [odb::dbNet_create $block $name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $scan_net
  foreach iterm $far {
    $iterm connect $scan_net
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps $net
}
global_connect
puts "scan stitch: [llength $taps] pass-through registers feed a far scan hop through a buffer"

foreach net [concat $held $taps] {
  $net setDoNotTouch 1
}
write_db $::env(OUT_DB)
