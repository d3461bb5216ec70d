# the pins and places of each net, to find the nets that the ECO touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend entries [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Holds every cell and net of the start database but the new cells, and
# returns what to release: the start cells, and the nets that were not held
# before. The cells are locked in place as well, since the repair nudges a
# neighbour aside for a buffer even when it may not resize it.
proc hold_start_design {added} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $added {
    dict set new $inst 1
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst]} {
      lappend cells [list $inst [$inst getPlacementStatus]]
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {[string match eco1_* [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend nets $net
  }
  return [list $cells $nets]
}

proc release_start_design {held} {
  lassign $held cells nets
  set ::start_cells [dict create]
  foreach entry $cells {
    lassign $entry inst status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
    dict set ::start_cells $inst 1
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Legalises the cells that are not in the start database, with the start
# cells locked where they are, and gives those back their status.
proc legalise_new_cells {} {
  set block [ord::get_db_block]
  set status [dict create]
  set moving 0
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      incr moving
    }
  }
  puts "legalising $moving new cells"
  detailed_placement
  dict for {inst state} $status {
    $inst setPlacementStatus $state
  }
  check_placement -verbose
}

# The cells that the start database lacks, fill aside, one name a line.
proc write_new_cells {file_name} {
  set list [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells $inst] && ![[$inst getMaster] isFiller]} {
      puts $list [$inst getName]
    }
  }
  close $list
}

# Marks the cells of the start database, that is every cell not named in
# the list of new cells, fill aside.
proc read_new_cells {file_name} {
  set list [open $file_name]
  set new [dict create]
  foreach name [split [string trim [read $list]] \n] {
    dict set new $name 1
  }
  close $list
  set ::start_cells [dict create]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} {
      lappend added $inst
    } elseif {![[$inst getMaster] isFiller]} {
      dict set ::start_cells $inst 1
    }
  }
  if {[llength $added] != [dict size $new]} {
    error "[dict size $new] new cells listed, [llength $added] found"
  }
  return $added
}

# Destroys the wires of each net whose pins changed or moved since
# 'before', and returns the names of every net that needs routing.
proc reroute_changed {before} {
  set after [net_pins]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  return $changed
}
