source flow/top/session.tcl
source flow/top/route_checks.tcl
source flow/common/stage_checks.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_top_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Pass-through nets run over the tiles, which are routed up to M5, so they
# are kept to M6 and M7 everywhere.
set pass_nets [pass_through_nets]
puts "[llength $pass_nets] pass-through nets on $::env(PASS_BOTTOM_LAYER) to $::env(PASS_TOP_LAYER)"
route_nets_on_layers $pass_nets $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)

# clock trunk, both halves on the same layers
set trunk_nets [get_nets clk_trunk*]
puts "[llength $trunk_nets] clock trunk nets on [join $::env(CLOCK_TRUNK_LAYERS) { to }]"
route_nets_on_layers $trunk_nets {*}$::env(CLOCK_TRUNK_LAYERS)

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair on the global routes
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

report_layer_misses

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
source flow/top/report_clocks.tcl
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/global_route_paths.rpt

write_db $::env(OUT_DB)
