proc bus_width {name} {
  set width 0
  while {[$::block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pass-through pins sit on M6 tracks that the grid's via stacks leave free, two
# to a row and spread over the tile row, so that each bit can run straight to its
# registers, which are placed level with its pins.
set blocked {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}

proc track_free {y} {
  foreach interval $::blocked {
    lassign $interval low high
    if {$y + 0.056 > $low && $y - 0.056 < $high} {
      return 0
    }
  }
  return 1
}

# With a pin table the pass-through pins take release 2.0's places from it,
# below, whatever the tile's height.
if {$::env(PIN_TABLE) eq ""} {
  # free M6 tracks by row
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set row_origin [[$first_row getBBox] yMin]
  set band_bottom [expr {round(($tile_y + [microns $row_height]) * $dbu)}]
  set band_top [expr {round(($tile_y + $tile_height) * $dbu) - 2 * $row_height}]
  set free {}
  foreach track [[$block findTrackGrid [[$db getTech] findLayer M6]] getGridY] {
    if {$track >= $band_bottom && $track < $band_top && [track_free [microns $track]]} {
      dict lappend free [expr {($track - $row_origin) / $row_height}] [microns $track]
    }
  }
  set rows {}
  dict for {row tracks} $free {
    if {[llength $tracks] >= 2} {
      lappend rows [list [lindex $tracks 0] [lindex $tracks end]]
    }
  }

  set ports {}
  for {set i 0} {$i < [bus_width tx_in_data]} {incr i} {
    lappend ports "tx_in_data\[$i\]" "tx_out_data\[$i\]"
  }
  lappend ports tx_in_valid tx_out_valid
  set needed [expr {([llength $ports] / 2 + 1) / 2}]
  if {[llength $rows] < $needed} {
    error "only [llength $rows] rows with free M6 tracks for $needed rows of pass-through bits"
  }
  set k 0
  foreach {in out} $ports {
    set row [lindex $rows [expr {int(($k / 2) * [llength $rows] / double($needed))}]]
    set y [lindex $row [expr {$k % 2}]]
    place_pin -pin_name $in -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out -layer M6 -location [list $die_width $y] -force_to_die_boundary
    incr k
  }
}

# symbol outputs above their tile pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match sym_out_* $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xtc_tile"} {
      set x [microns [[$iterm getBBox] xCenter]]
      place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

# Symbol inputs go under their column, with the tile's own scan chains, which
# run straight to it. Outputs that a buffer drives go above their tile.
set tiles [array size tile_x]
set data_bits [expr {[bus_width sym_in_data] / $tiles}]
set pilot_bits [expr {[bus_width sym_in_pilot] / $tiles}]
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr tile_chains
  }
}
for {set s 0} {$s < $tiles} {incr s} {
  set span $tile_x($s)-[expr {$tile_x($s) + $tile_width}]
  set names [concat [bus_bits sym_in_data [expr {$data_bits * $s}] $data_bits] \
    [bus_bits sym_in_pilot [expr {$pilot_bits * $s}] $pilot_bits] [bus_bits sym_in_valid $s 1] \
    [bus_bits sym_in_sof $s 1] [bus_bits scan_in [expr {$tile_chains * $s}] $tile_chains] \
    [bus_bits scan_out [expr {$tile_chains * $s}] $tile_chains]]
  set_io_pin_constraint -pin_names $names -region bottom:$span
  set names [concat [bus_bits sym_out_data [expr {$data_bits * $s}] $data_bits] \
    [bus_bits sym_out_pilot [expr {$pilot_bits * $s}] $pilot_bits] [bus_bits sym_out_valid $s 1] \
    [bus_bits sym_out_sof $s 1]]
  set_io_pin_constraint -pin_names $names -region top:$span
}

# clock, reset and top chains in the south middle
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set first_top_chain [expr {$tile_chains * $tiles}]
set top_chains [expr {[bus_width scan_in] - $first_top_chain}]
set names [concat rst_n scan_en [bus_bits scan_in $first_top_chain $top_chains] \
  [bus_bits scan_out $first_top_chain $top_chains]]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$middle - 12}]-[expr {$middle + 12}]

# register port on the west, above the memories
set names {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region left:[expr {$pilot_top + $halo}]-[expr {$die_height - $margin}]

# Pins that the placer would set go where release 2.0 has them, from its
# pin table, so the top keeps 2.0's abstract. Without a table the placer
# sets them within the regions above.
if {$::env(PIN_TABLE) eq ""} {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
  set table [open $::env(PIN_TABLE)]
  set tabled 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table names $name, which the netlist does not have"
    }
    if {[llength [$bterm getBPins]] > 0} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr tabled
  }
  close $table
  puts "pins: $tabled placed from the pin table"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is not placed"
  }
}
