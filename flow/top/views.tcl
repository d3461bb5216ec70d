source flow/top/session.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_top_constraints

# parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
report_worst_slack -max
report_worst_slack -min

# timing view of this corner
write_timing_model -library_name adair_xtc_[string tolower $kit_corners] -cell_name adair_xtc $::env(OUT_LIB)

# abstract and netlists, written with the slow corner
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_PG_NETLIST)
}
