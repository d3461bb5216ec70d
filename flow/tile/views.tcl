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

# timing view of this corner
write_timing_model -library_name xtc_tile_[string tolower $kit_corners] -cell_name xtc_tile $::env(OUT_LIB)

# abstract and netlists, written with the slow corner
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_PG_NETLIST)
}
