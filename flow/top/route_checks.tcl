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
