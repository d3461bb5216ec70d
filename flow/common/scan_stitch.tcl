source [file join [file dirname [info script]] scan_swap.tcl]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }

    # walk back through clock gates and buffers
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Chains are cut from the domain's flops sorted by x, so each chain owns a
# vertical strip. It runs up the strip's left half and down its right half,
# and both of its ends lie near the south edge, where the scan ports are.
proc stitch_scan_chains {clock_port enable_port in_ports out_ports max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable [port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master]} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    [$inst findITerm SE] connect $enable
    if {[string match SDFH* $master]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }

  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set chain_count [llength $in_ports]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
    if {[llength $strip] > $max_length} {
      error "chain $chain holds [llength $strip] flops, more than $max_length"
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 2 [lrange $strip $half end]]]

    set previous [port_net [lindex $in_ports $chain]]
    set names {}
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      lappend names [$flop getName]
    }

    # The scan output was tied low until now, in places through a buffer.
    # A buffer left driving nothing goes too, because its output net keeps
    # the port's name and would read as a second driver of the port.
    set out [$block findBTerm [lindex $out_ports $chain]]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
    lappend chains $names
  }

  remove_unloaded_ties
  return $chains
}
