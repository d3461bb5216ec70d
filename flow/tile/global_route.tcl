source flow/tile/corners.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
build_timing_graph
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit's delay cells are barred with the other weak cells, but a pad on
# a hold path is better made of them than of chains of small buffers.
unset_dont_use $::env(HOLD_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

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

# timing repair on the global routes
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
source flow/tile/slvt_swap.tcl
check_slvt_share $::env(SLVT_CAP)
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/global_route_paths.rpt

write_db $::env(OUT_DB)
