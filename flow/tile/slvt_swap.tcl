# SLVT twin of a cell, with the same footprint
proc slvt_cell {master} {
  # Flops keep their flavour, since a faster clock-to-output on a flop
  # shortens its scan path to the next flop and costs hold buffers.
  if {[regexp {^(SDF|DFF|ICG)} $master]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

# logic cells and SLVT cells of the tile, taps and fill aside
proc slvt_count {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr logic
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [list $logic $slvt]
}

# Cells on setup paths below the threshold at the slow corner move to SLVT,
# worst paths first, up to the cap. The swap costs no area, where sizing and
# buffering would crowd the bit-sliced columns.
proc swap_critical_cells {threshold cap_percent} {
  lassign [slvt_count] logic slvt
  set room [expr {int($logic * $cap_percent / 100.0) - $slvt}]

  set swapped 0
  set seen {}
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
  set cones {}
  foreach path $paths {
    set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    regsub -all {\[\d+\]|\$.*|/.*} $endpoint {} cone
    set before $swapped
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set twin [slvt_cell [get_property $inst ref_name]]
      if {$twin eq "" || $room <= 0 || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        continue
      }
      if {[replace_cell $inst [get_lib_cells */$twin]]} {
        incr swapped
        incr room -1
      }
    }
    dict incr cones $cone [expr {$swapped - $before}]
    if {$room <= 0} {
      break
    }
  }
  dict for {cone count} $cones {
    if {$count} {
      puts "slvt swap: $count cells on paths into $cone"
    }
  }
  puts [format "slvt swap: %d cells on %d paths under %s ps, %d SLVT of %d cells (%.1f%%)" \
    $swapped [llength $paths] $threshold [expr {$slvt + $swapped}] $logic \
    [expr {100.0 * ($slvt + $swapped) / $logic}]]
}

proc check_slvt_share {cap_percent} {
  lassign [slvt_count] logic slvt
  set share [expr {100.0 * $slvt / $logic}]
  puts [format "slvt share: %d of %d cells, %.1f%%, cap %s%%" $slvt $logic $share $cap_percent]
  if {$share > $cap_percent} {
    error "SLVT share over its cap"
  }
}
