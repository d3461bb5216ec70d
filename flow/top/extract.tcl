set kit_dir $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The database holds no resistance for the cut layers, so each via takes the
# kit's figure from the -via lines of its RC settings (in kohm there). Without
# them the clk trunk's via stacks to M6 and M7 came out 10 ps early at SS.
set file [open $kit_dir/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
