set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_corners $::env(KIT_CORNERS)

# Each corner is a scene of its own, so that hold is repaired at the fast
# corner while setup is kept at the slow one. The SRAMs have a typical view
# only, which both corners read, and the tile has a view for each.
define_corners {*}[lmap corner $kit_corners { string tolower $corner }]
foreach corner $kit_corners {
  set scene [string tolower $corner]
  foreach vt $::env(KIT_VTS) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $scene $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach lib [concat $::env(SRAM_LIBS) $::env(TILE_LIB_$corner)] {
    read_liberty -corner $scene $lib
  }
}

# The kit's FF view of XOR2 and XNOR2 has arcs that its SS view lacks, and
# the timer warns of them when it first builds the graph, so the graph is
# built before the constraints are read.
proc build_timing_graph {} {
  report_worst_slack -max
}

proc read_top_constraints {} {
  build_timing_graph
  read_constraints $::env(SDC_FILE)
  source $::kit_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# The pass-through nets are traced from the tx_in ports (route_checks.tcl).
# A held net is no sign of one, since the spare cells' tie nets are held too.
proc pass_through_nets {} {
  return [get_nets [lmap net [pass_through_traced] { $net getName }]]
}
