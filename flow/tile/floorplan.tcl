source flow/common/kit.tcl
source flow/common/stage_checks.tcl
source flow/common/scan_swap.tcl
set_thread_count $::env(THREADS)

foreach lef $kit_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design xtc_tile

# size from the cell area that the netlist will have once its flops are scan flops
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set margin $::env(CORE_MARGIN)

# die width on 0.432 um (site and M5 pitch), height on 0.54 um (a pair of rows)
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432)}]

# The tiles stand at a pitch of 56 um with 10 um channels, so a wider die
# is narrowed to fit and grows taller instead.
if {$die_width > $::env(DIE_MAX_WIDTH)} {
  set die_width [expr {0.432 * floor($::env(DIE_MAX_WIDTH) / 0.432)}]
  puts "tile size: die narrowed to $die_width um"
}
set core_height [expr {$core_area / ($die_width - 2 * $margin)}]
set die_height [expr {0.54 * ceil(($core_height + 2 * $margin) / 0.54)}]

# A given outline wins: the top's floorplan, pins and pin order follow the
# tile's outline, and the top keeps release 2.0's.
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  puts "tile size: outline given"
}
puts [format "tile size: %d cells, %.1f um2 after scan, core %.1f um2 at %s%%" \
  $cell_count $cell_area $core_area $::env(CORE_UTILIZATION)]
puts [format "tile size: die %.3f x %.3f um, core %.3f x %.3f um, aspect 1:%.2f, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] \
  [expr {($die_height - 2 * $margin) / ($die_width - 2 * $margin)}] \
  [expr {100 * $cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $kit_dir/openRoad/tapcell.tcl

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins

# The rails are doubled on M2, on the kit's own rail track, to keep the
# static drop under 0.5%. On M1 alone a leaf buffer of the clock tree
# half-way between two M5 straps saw 0.6%.
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The M4 straps stay at the least width and between rails, because a wider
# strap blocks the via stacks from the rails beside it up to the M5 straps.
# Their pitch of 4.32 um is a whole number of row pairs and of M4 tracks, so
# that every strap lies halfway between two rails. At 5.4 um every other
# strap snapped to 36 nm from a rail, and its via to M5 broke the cut
# spacing with the rail's.
add_pdn_stripe -grid tile -layer M4 -width 0.024 -spacing 0.246 -pitch 4.32 -offset 2.28 -snap_to_grid
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# The rails run 2.6 um west and 2.9 um east of the outermost straps, fed from
# one side only, and at 833 ps a clock leaf buffer at the west end saw 0.38%.
# A pair of straps at each end of the core feeds them from both sides, clear
# of every pin's track.
set edge_pitch [expr {$die_width - 2 * $margin - 2 * 0.1 - (0.12 + 0.072 + 0.12)}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $edge_pitch -offset 0.1
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
pdngen
check_supplies -floorplanning

# pins
source flow/tile/slice_plan.tcl
set m5_pitch 0.048
set m5_offset 0.012
set pin_length 0.192

# tracks under the M5 straps and beyond the core's width are closed to pins
set closed {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        set x0 [expr {[$box xMin] / double($dbu) - 2 * $m5_pitch}]
        set x1 [expr {[$box xMax] / double($dbu) + 2 * $m5_pitch}]
        for {set track [expr {int(ceil(($x0 - $m5_offset) / $m5_pitch))}]} \
            {$m5_offset + $track * $m5_pitch < $x1} {incr track} {
          dict set closed $track 1
        }
      }
    }
  }
}

# Each pin takes the free track nearest the x that it asks for, two tracks
# clear of any other pin on its edge.
proc take_track {edge x} {
  set nearest [expr {int(round(($x - $::m5_offset) / $::m5_pitch))}]
  for {set step 0} {$step < 2000} {incr step} {
    set track [expr {$nearest + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    set track_x [expr {$::m5_offset + $track * $::m5_pitch}]
    if {$track_x < $::core_x0 || $track_x > $::core_x1 || [dict exists $::closed $track]} {
      continue
    }
    if {[info exists ::taken($edge,[expr {$track - 1}])] || [info exists ::taken($edge,$track)]
        || [info exists ::taken($edge,[expr {$track + 1}])]} {
      continue
    }
    set ::taken($edge,$track) 1
    return $track_x
  }
  error "no track left for a pin on the $edge edge"
}

proc place_edge_pins {edge pins} {
  set y [expr {$edge eq "south" ? $::pin_length / 2 : $::die_height - $::pin_length / 2}]
  foreach {name x} $pins {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -pin_size [list 0.024 $::pin_length] \
      -location [list [take_track $edge $x] $y]
  }
}

proc bus {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[string match "$name\\\[*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# Lane words go in bit-sliced order: under each slot of a lane column stand
# the pins of the same bit of every word that the slot's registers hold.
proc lane_pins {lane buses} {
  set pins {}
  set count [expr {2 * [llength $buses]}]
  for {set slot 0} {$slot < 12} {incr slot} {
    set center [expr {[slot_x $lane $slot] + $::flop_sites * $::site_width / 2}]
    set index 0
    foreach name $buses {
      foreach polarization {0 1} {
        lappend pins "$name\[[expr {24 * $lane + 12 * $polarization + $slot}]\]" \
          [expr {$center + ($index - ($count - 1) / 2.0) * 2 * $::m5_pitch}]
        incr index
      }
    }
  }
  return $pins
}

# the other pins gather at the middle of their edge, around the coefficient column
proc middle_pins {names} {
  set pins {}
  set x0 [expr {($::core_x0 + $::core_x1) / 2 - [llength $names] * $::m5_pitch}]
  foreach name $names {
    lappend pins $name [expr {$x0 + [llength $pins] * $::m5_pitch}]
  }
  return $pins
}

set south {}
set north {}
for {set lane 0} {$lane < [llength [bus own_data]] / 24} {incr lane} {
  lappend south {*}[lane_pins $lane {own_data lo_data hi_data}]
  lappend north {*}[lane_pins $lane out_data]
}
lappend south {*}[middle_pins [concat [bus scan_in] own_valid own_sof [bus own_pilot] [bus pilot_ref] \
  [bus cfg_step] cfg_adapt cfg_bypass [bus cfg_pilot_amp] rst_n clk coef_snap \
  coef_in_valid coef_in_read [bus coef_in_index] [bus coef_in_data] \
  coef_out_valid [bus coef_out_data] scan_en [bus scan_out]]]
lappend north {*}[middle_pins [concat out_valid out_sof [bus out_pilot]]]
place_edge_pins south $south
place_edge_pins north $north

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "pins without a place: $unplaced"
}

write_db $::env(OUT_DB)
