source flow/common/kit.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SLVT is kept for the repair behind the clock tree, where the paths are known
set_dont_use $::env(PLACE_DONT_USE_CELLS)
check_constraints
check_supplies
check_fixed_cells

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

estimate_parasitics -placement
report_wns
report_tns
write_db $::env(OUT_DB)
