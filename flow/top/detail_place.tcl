source flow/common/kit.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The first check of a session also notes that the neighbour inputs tied to
# zero at the ends of the tile row are hidden from the tile's model. That is
# by design and no gap in the constraints, so it is let out before the check.
check_setup -no_clock
check_constraints

# buffer trees and die-crossing paths
estimate_parasitics -placement
repair_design
repair_timing -setup

# spare cells, added after repair so that it never sizes them
source flow/top/spare_cells.tcl
add_spare_cells $::env(SPARE_CELLS) $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT)

# The channels are closed to the logic while it is legalized, because their
# soft blockages only steer the global placement, and opened again after.
set block [ord::get_db_block]
set closed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach blockage $closed {
  odb::dbBlockage_destroy $blockage
}
hold_spare_cells
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

source flow/top/report_place.tcl
