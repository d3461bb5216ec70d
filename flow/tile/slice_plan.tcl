set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set row_count [expr {int(round(($core_y1 - $core_y0) / $row_height))}]

# columns: lane 0, the coefficients, lane 1, each slot one flop wide
set slot_sites [expr {min(30, int(($core_x1 - $core_x0) / 27 / $site_width))}]
set slot_pitch [expr {$slot_sites * $site_width}]
set coef_x0 [expr {$core_x0 + round((($core_x1 - $core_x0) / 2 - $slot_pitch) / $site_width) * $site_width}]
set coef_x1 [expr {$coef_x0 + 2 * $slot_pitch}]
set lane_width [expr {12 * $slot_pitch}]

# in a narrow tile, odd slots move up a row so that neighbouring flops do not overlap
set flop_sites [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] / ($site_width * $dbu)}]
set stagger [expr {$slot_sites < $flop_sites + 2}]
set lane_x0(0) [expr {$core_x0 + round(($coef_x0 - $core_x0 - $lane_width) / 2 / $site_width) * $site_width}]
set lane_x0(1) [expr {$coef_x1 + round(($core_x1 - $coef_x1 - $lane_width) / 2 / $site_width) * $site_width}]

# A tap inside a slot would push its flop aside, so each lane moves by the
# fewest sites that leave every tap between two slots.
set flop_width [expr {$flop_sites * $site_width}]
set tap_spans {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend tap_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set tap_spans [lsort -unique $tap_spans]

proc lane_clear {x0} {
  for {set slot 0} {$slot < 12} {incr slot} {
    set left [expr {$x0 + $slot * $::slot_pitch}]
    foreach span $::tap_spans {
      lassign $span tap_left tap_right
      if {$left < $tap_right - 0.001 && $left + $::flop_width > $tap_left + 0.001} {
        return 0
      }
    }
  }
  return 1
}

foreach lane {0 1} {
  set base $lane_x0($lane)
  for {set step 0} {$step <= 2 * $slot_sites} {incr step} {
    set try [expr {$base + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {[lane_clear $try]} {
      set lane_x0($lane) $try
      break
    }
  }
}
if {$lane_x0(0) < $core_x0 || $lane_x0(0) + $lane_width > $coef_x0 + 0.001 ||
    $lane_x0(1) < $coef_x1 - 0.001 || $lane_x0(1) + $lane_width > $core_x1 + 0.001} {
  error "no lane position clear of the taps"
}

# rows: own words at the south edge, the multiply array in eight bands
# above them, the output words at the north edge
set own_rows {4 6}
set out_rows [list [expr {$row_count - 7}] [expr {$row_count - 5}]]
set array_row0 12
set band_rows [expr {(int(0.7 * $row_count) - $array_row0) / 8}]

# Coefficients that share a neighbour polarization are in adjacent bands, so
# that polarization's input register sits on the line between them.
set band_order {0 2 1 3 4 6 5 7}

proc slot_x {lane slot} {
  return [expr {$::lane_x0($lane) + $slot * $::slot_pitch}]
}

proc slot_row {row slot} {
  return [expr {$row + $::stagger * ($slot % 2)}]
}

proc coef_slot_x {part} {
  return [expr {$::coef_x0 + $part * $::slot_pitch}]
}

proc row_y {row} {
  return [expr {$::core_y0 + $row * $::row_height}]
}

proc input_row {register polarization} {
  set pair [expr {($register eq "hi_q" ? 2 : 0) + $polarization}]
  return [expr {$::array_row0 + (2 * $pair + 1) * $::band_rows}]
}

proc coef_row {index bit} {
  set band [lsearch -exact $::band_order $index]
  return [expr {$::array_row0 + $band * $::band_rows + ($::band_rows - 11) / 2 + 2 * $bit}]
}
