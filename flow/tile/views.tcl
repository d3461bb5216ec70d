source flow/tile/corners.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
build_timing_graph
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl

# parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
report_worst_slack -max
report_worst_slack -min

# Timing view of this corner. The top derates the view's delay arcs, so
# those are written without the derate; the check arcs, which the top takes
# as they are, keep the derate of the tile's own cells and wires.
set library xtc_tile_[string tolower $kit_corners]
write_timing_model -library_name $library -cell_name xtc_tile $::env(OUT_LIB).checks
unset_timing_derate
write_timing_model -library_name $library -cell_name xtc_tile $::env(OUT_LIB).delays
exec python3 flow/common/lib_merge.py --delays $::env(OUT_LIB).delays --checks $::env(OUT_LIB).checks \
  -o $::env(OUT_LIB) >@ stdout

# abstract and netlists, written with the slow corner
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_PG_NETLIST)
}
