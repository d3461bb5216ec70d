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

foreach net $held {
  $net setDoNotTouch 1
}
write_db $::env(OUT_DB)
