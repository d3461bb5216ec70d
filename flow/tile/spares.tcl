# Inputs are tied low and outputs left open. Gates, ties and tie nets are
# dont_touch. The flops take the clock so that a change can use them as they
# are, and are held only once the tree stands, because the tree builder
# stops on a dont_touch sink.
proc add_spare_cells {registers cells tie_master tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set tie [$db findMaster $tie_master]

  set count 0
  set held {}
  foreach register $registers {
    set x 0.0
    set y 0.0
    set bits 0
    foreach inst [$block getInsts] {
      if {[string match "${register}*" [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr bits
      }
    }
    if {$bits == 0} {
      error "no register $register for a spare group"
    }
    set x [expr {int($x / $bits)}]
    set y [expr {int($y / $bits)}]

    set inputs {}
    set slot 0
    foreach {name number} $cells {
      set master [$db findMaster $name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master "spare_${register}_[string map {_ASAP7_75t_R {}} $name]_$index"]
        $inst setLocation [expr {$x + ($slot % 6 - 3) * int(1.2 * $dbu)}] [expr {$y + ($slot / 6 - 3) * int(0.54 * $dbu)}]
        $inst setPlacementStatus PLACED
        incr slot
        incr count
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

    # ties, each for a handful of inputs
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set inst [odb::dbInst_create $block $tie "spare_${register}_tie_[expr {$first / $tie_fanout}]"]
      $inst setLocation $x [expr {$y + (4 + $first / $tie_fanout) * int(0.54 * $dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block "spare_${register}_low_[expr {$first / $tie_fanout}]"]
      [$inst findITerm L] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $inst
      $net setDoNotTouch 1
      incr count
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "spare cells: $count in [llength $registers] groups"
}

# Once legal, the spare cells stay where they are.
proc hold_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
