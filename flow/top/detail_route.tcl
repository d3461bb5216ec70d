source flow/top/session.tcl
source flow/top/route_checks.tcl
source flow/common/stage_checks.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_top_constraints
route_nets_on_layers [pass_through_nets] $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)
estimate_parasitics -global_routing

# The rows are mostly empty, so they are filled with decap cells where
# these fit, and before the route, which then keeps its wires clear of their
# M1 shapes.
filler_placement $::env(FILL_CELLS)
global_connect

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
check_placement -verbose
check_supplies
check_pass_sites $::env(SITE_FILE)
check_wires_over_tiles [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]
report_layer_misses
check_pass_layers [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]

write_db $::env(OUT_DB)
