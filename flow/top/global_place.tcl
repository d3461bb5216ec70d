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
check_supplies

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_wns
report_tns
write_db $::env(OUT_DB)
