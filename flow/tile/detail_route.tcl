source flow/tile/corners.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(IN_DB)
build_timing_graph
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# Rows are filled with plain filler cells alone, because the M1 shapes of
# the decap cells can come too close to wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $::env(OUT_DB)
