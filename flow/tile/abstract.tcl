source flow/common/kit.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# delay arcs without the derate, which the top applies, and check arcs with it
set library xtc_tile_[string tolower $kit_corner]
write_timing_model -library_name $library -cell_name xtc_tile $::env(OUT_LIB).checks
unset_timing_derate
write_timing_model -library_name $library -cell_name xtc_tile $::env(OUT_LIB).delays
exec python3 flow/common/lib_merge.py --delays $::env(OUT_LIB).delays --checks $::env(OUT_LIB).checks \
  -o $::env(OUT_LIB) >@ stdout
