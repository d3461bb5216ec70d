source flow/tile/corners.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
build_timing_graph
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit's delay cells are barred with the other weak cells, but a pad on
# a hold path is better made of them than of chains of small buffers.
unset_dont_use $::env(HOLD_CELLS)

# The kit's clock wire values are those of a thin layer. The trunks run
# on the upper layers, so the tree is sized with the wire values of M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Sign-off wants a buffer at every port. Some inputs reach a gate and some
# scan outputs a flop that drives logic too, so every port gets one here.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement
estimate_parasitics -placement

# The leaves drive half the default cluster, because at 833 ps the worst
# static drop sat at leaf buffers half-way between two straps.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# The spare flops joined the tree as free sinks. They are held from here on
# like the other spare cells, so that no repair resizes them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# SLVT on the critical cones
source flow/tile/slvt_swap.tcl
swap_critical_cells $::env(SLVT_SLACK) $::env(SLVT_CAP)
report_worst_slack -max

# timing repair
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
check_slvt_share $::env(SLVT_CAP)
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/cts_paths.rpt

write_db $::env(OUT_DB)
