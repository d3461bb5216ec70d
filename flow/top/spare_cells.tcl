# centre of the cells whose names match a pattern
proc group_centre {pattern} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells match $pattern for a spare group"
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Inputs are tied low and outputs left open. The flops take clk, because a
# flop with a tied clock is an unclocked endpoint to the timer. Gates, ties
# and tie nets are dont_touch. The flops are held only once the tree stands,
# because the tree builder stops on a dont_touch sink.
proc add_spare_group {group centre cells tie_master tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  lassign $centre x y

  set inputs {}
  set held {}
  set slot 0
  foreach {name number} $cells {
    set master [$db findMaster $name]
    set kind [string tolower [regsub {_ASAP7_75t_.*} $name {}]]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      $inst setLocation [expr {$x + ($slot % 6 - 3) * int(1.2 * $dbu)}] [expr {$y + ($slot / 6 - 2) * int(0.54 * $dbu)}]
      $inst setPlacementStatus PLACED
      incr slot
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if {![string match SDF* $name]} {
        lappend held $inst
      }
    }
  }

  set tie [$db findMaster $tie_master]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [expr {$first / $tie_fanout}]
    set inst [odb::dbInst_create $block $tie "spare_${group}_tie_$index"]
    $inst setLocation $x [expr {$y + (3 + $index) * int(0.54 * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${group}_low_$index"]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend held $inst
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [expr {$slot + ($first / $tie_fanout)}]
}

proc add_spare_cells {cells tie_master tie_fanout} {
  set count [add_spare_group west [group_centre {^u_control\.u_register_core\.}] $cells $tie_master $tie_fanout]
  set groups 1
  for {set column 0} 1 {incr column} {
    set pattern "^gen_column\\\\?\\\[$column\\\\?\\\]\\.u_feeder\\."
    if {[catch {group_centre $pattern} centre]} {
      break
    }
    incr count [add_spare_group column$column $centre $cells $tie_master $tie_fanout]
    incr groups
  }
  puts "spare cells: $count in $groups groups"
}

# Once legal, the spare cells stay where they are.
proc hold_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
