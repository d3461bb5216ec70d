# pass-through register sites: each must stay within one row of the site
# that the pass-through stage gave it
proc pass_register_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites {}
  foreach inst [$block getInsts] {
    if {[regexp {stage([12])_q\\?\[\d+} [$inst getName] -> stage]} {
      lassign [$inst getLocation] x y
      dict set sites [string map {\\ {}} [$inst getName]] \
        [list $stage [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    }
  }
  return $sites
}

proc check_pass_sites {site_file} {
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
  set sites [pass_register_sites]
  set file [open $site_file]
  gets $file
  set checked 0
  set faults {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name stage port x y orient
    incr checked
    if {![dict exists $sites $name]} {
      lappend faults "$name is gone"
      continue
    }
    lassign [dict get $sites $name] - now_x now_y
    if {abs($now_x - $x) > $row_height || abs($now_y - $y) > $row_height} {
      lappend faults [format "%s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y $now_x $now_y]
    }
  }
  close $file
  if {$checked != [dict size $sites]} {
    lappend faults "$checked registers listed, [dict size $sites] in the design"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] pass-through registers are off their sites"
  }
  puts "pass-through registers: all $checked within one row of their sites"
}

proc write_pass_sites {site_file} {
  set file [open $site_file w]
  puts $file "register\tstage\tx_um\ty_um\torientation"
  dict for {name site} [pass_register_sites] {
    lassign $site stage x y orient
    puts $file [format "%s\t%d\t%.3f\t%.3f\t%s" $name $stage $x $y $orient]
  }
  close $file
}

# The tiles are routed up to M5, so the top's own wires may cross them on
# the layers above alone. Pin shapes reach a little way into a tile's edge.
proc check_wires_over_tiles {layers} {
  set block [ord::get_db_block]
  set edge [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xtc_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set faults {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $layers} {
        continue
      }
      foreach tile $tiles {
        if {[$shape xMin] < [$tile xMax] - $edge && [$shape xMax] > [$tile xMin] + $edge
            && [$shape yMin] < [$tile yMax] - $edge && [$shape yMax] > [$tile yMin] + $edge} {
          lappend faults "[$net getName] on $layer at [$shape xMin] [$shape yMin]"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] wire shapes over the tiles below [lindex $layers 0]"
  }
  puts "wires over the tiles: on [join $layers { and }] alone"
}

# Nets of the pass-through, traced from each tx_in port through its buffers,
# repeaters and both stage registers to the tx_out port. Scan pins are not
# followed, and a branch that reaches no stage register or port is dropped.
proc pass_through_traced {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match tx_in_* [$bterm getName]]} {
      trace_pass_net [$bterm getNet] nets
    }
  }
  return [dict keys $nets]
}

proc trace_pass_net {net found_name {depth 0}} {
  upvar $found_name found
  if {$depth > 64} {
    return 0
  }
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[string match tx_out_* [$bterm getName]]} {
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      continue
    }
    set stage [regexp {stage[12]_q\\?\[\d+} [$inst getName]]
    if {!$stage && ([[$inst getMaster] isSequential] || [llength $inputs] != 1)} {
      continue
    }
    if {[trace_pass_net [[lindex $outputs 0] getNet] found [expr {$depth + 1}]]} {
      set reached 1
    }
  }
  if {$reached} {
    dict set found $net 1
  }
  return $reached
}

# A pass-through net may leave its layers only for pin access: every shape
# on another layer, and every via that touches one, must lie inside the box
# of one of the net's pins grown by 3 um (about eleven rows). Such stubs run
# down from an M6 track to the pins of the stage registers, repeaters and
# buffers, and on the routed top they reach about 1.7 um.
proc check_pass_layers {layers {reach 3.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($reach * $dbu)}]
  set faults {}
  set stubs 0
  set worst 0
  set worst_net ""
  set nets [pass_through_traced]
  set shape [odb::dbShape]
  foreach net $nets {
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$net getWire] eq "NULL"} {
      lappend faults "[$net getName] is not routed"
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set on [list [[$shape getTechLayer] getName]]
      }
      set outside [lmap layer $on { expr {$layer in $layers ? [continue] : $layer} }]
      if {$outside eq ""} {
        continue
      }
      incr stubs

      # how far the shape reaches out of the nearest pin box
      set nearest {}
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        lappend nearest [tcl::mathfunc::max [expr {$x0 - [$shape xMin]}] [expr {[$shape xMax] - $x1}] \
          [expr {$y0 - [$shape yMin]}] [expr {[$shape yMax] - $y1}] 0]
      }
      set nearest [tcl::mathfunc::min {*}$nearest]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_net [$net getName]
      }
      if {$nearest > $grow} {
        lappend faults [format "%s on %s at (%.3f, %.3f), %.3f um from its nearest pin" [$net getName] \
          [join $outside /] [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {$nearest / double($dbu)}]]
      }
    }
  }
  puts [format "pass-through layers: %d nets, %d shapes off %s, the farthest %.3f um from a pin (%s)" \
    [llength $nets] $stubs [join $layers /] [expr {$worst / double($dbu)}] $worst_net]
  if {[llength $nets] == 0} {
    error "no pass-through nets found from the tx_in ports"
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] pass-through wire shapes off [join $layers { and }] beyond $reach um of a pin"
  }
}

# Buffers on each pass-through segment, found back from the stage
# registers' inputs and the east pins: a dict of segment to the list of
# its bits' buffer chains.
proc pass_segment_buffers {} {
  set block [ord::get_db_block]
  set starts {west {} middle {} east {}}
  foreach inst [$block getInsts] {
    if {[regexp {stage([12])_q\\?\[\d+\\?\]\$_DFF_P_$} [$inst getName] -> stage]} {
      dict lappend starts [expr {$stage == 1 ? "west" : "middle"}] [[$inst findITerm D] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match tx_out* [$bterm getName]]} {
      dict lappend starts east [$bterm getNet]
    }
  }
  set segments {}
  dict for {segment nets} $starts {
    set chains {}
    foreach net $nets {
      set chain {}
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
      }
      lappend chains $chain
    }
    dict set segments $segment $chains
  }
  return $segments
}

proc report_pass_buffers {} {
  dict for {segment chains} [pass_segment_buffers] {
    set cells [llength [concat {*}$chains]]
    set hold [llength [lsearch -all -glob [lmap inst [concat {*}$chains] { $inst getName }] hold*]]
    puts "pass-through $segment segment: [llength $chains] bits, $cells buffers, $hold of them hold buffers"
  }
}
