source flow/common/kit.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

foreach lef $kit_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design adair_xtc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# the first index in the name is the subcarrier (gen_tile[s], gen_fifo[s])
proc subcarrier_of {inst} {
  if {![regexp {\[([0-7])\\?\]} [$inst getName] -> index]} {
    error "no subcarrier index in [$inst getName]"
  }
  return $index
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach {master count} {xtc_tile 8 fakeregfile_64x64 8 fakeram7_256x32 1 fakeram_256x128 1} {
  set found [llength [macros_of $master]]
  if {$found != $count} {
    error "expected $count instances of $master, found $found"
  }
}

set tile_master [$db findMaster xtc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set deskew_master [$db findMaster fakeregfile_64x64]
set deskew_width [microns [$deskew_master getWidth]]
set deskew_height [microns [$deskew_master getHeight]]

# Outline from the tile row, x on 0.432 um (site and M5 pitch) and y on 2.16 um
# (row and M4 pitch). The tile pitch is rounded down, so no channel is wider
# than its setting.
set margin $::env(CORE_MARGIN)
set pitch [expr {0.432 * floor(($tile_width + $::env(CHANNEL_WIDTH)) / 0.432 + 1e-6)}]
set channel [expr {$pitch - $tile_width}]
set strip_height [expr {$deskew_height + 2 * $::env(STRIP_ROWS_MARGIN)}]
set west_edge [snap [expr {$margin + $::env(WEST_COLUMN)}] 0.432]
set die_width [snap [expr {$west_edge + 7 * $pitch + $tile_width + $::env(EAST_MARGIN) + $margin}] 0.432]
set die_height [snap [expr {2 * $margin + $strip_height + $tile_height + $::env(NORTH_MARGIN)}] 2.16]
puts [format "top outline: %.3f x %.3f um, tiles %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $die_width $die_height $tile_width $tile_height $pitch $channel]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# tiles in one row under the north margin
set tile_y [snap [expr {$die_height - $margin - $::env(NORTH_MARGIN) - $tile_height}] 2.16]
foreach inst [macros_of xtc_tile] {
  set s [subcarrier_of $inst]
  set tile_x($s) [expr {$west_edge + $s * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $tile_x($s) $tile_y] -orientation R0 -exact
}

# deskew memories under their tiles, pins west into the column
set deskew_y [snap [expr {$margin + ($tile_y - $margin - $deskew_height) / 2}] 2.16]
foreach inst [macros_of fakeregfile_64x64] {
  set s [subcarrier_of $inst]
  set x [expr {0.432 * floor(($tile_x($s) + $tile_width - $deskew_width) / 0.432)}]
  place_macro -macro_name [$inst getName] -location [list $x $deskew_y] -orientation R0 -exact
}

# west column memories, pins east
# The store stands on the 2.16 um grid above the core margin, because at the
# margin itself its M4 pins fall between tracks and the router can't reach them.
set store [lindex [macros_of fakeram_256x128] 0]
set store_y [expr {2.16 * ceil($margin / 2.16)}]
place_macro -macro_name [$store getName] -location [list $margin $store_y] -orientation MY -exact
set pilot [lindex [macros_of fakeram7_256x32] 0]
set pilot_y [snap [expr {[microns [[$store getBBox] yMax]] + 2 * $::env(MACRO_HALO)}] 2.16]
place_macro -macro_name [$pilot getName] -location [list $margin $pilot_y] -orientation MY -exact
set pilot_top [microns [[$pilot getBBox] yMax]]

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# channels kept for the pass-through
for {set s 0} {$s < 7} {incr s} {
  set left [expr {$tile_x($s) + $tile_width}]
  set right $tile_x([expr {$s + 1}])
  create_blockage -soft -region [list $left $tile_y $right [expr {$tile_y + $tile_height}]]
}

source flow/top/power_grid.tcl
source flow/top/pins.tcl

write_db $::env(OUT_DB)
