source flow/top/session.tcl
source flow/top/route_checks.tcl
source flow/common/stage_checks.tcl
source flow/eco/protect.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_top_constraints
route_nets_on_layers [pass_through_nets] $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)
set block [ord::get_db_block]

remove_fillers
set before [net_pins]
global_route -start_incremental
source flow/eco/patch.tcl

# Repair reaches the patch alone: every 1.0 cell and net is held while it
# runs, and the new nets are timed on wires estimated from the placement.
set held [hold_start_design $added]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
release_start_design $held
legalise_new_cells
write_new_cells $::env(OUT_CELLS)

# Nets whose pins changed or moved lose their wires and are routed again.
set changed [reroute_changed $before]
puts "eco route: [llength $changed] nets to route"
set list [open $::env(OUT_NETS) w]
puts $list [join [lsort $changed] \n]
close $list

filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/eco1_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
check_placement -verbose
check_supplies
check_pass_sites $::env(SITE_FILE)
check_wires_over_tiles [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]
report_layer_misses
check_pass_layers [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]

write_db $::env(OUT_DB)
