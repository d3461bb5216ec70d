set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_corners $::env(KIT_CORNERS)

# Each corner is a scene of its own, so that hold is repaired at the fast
# corner while setup is kept at the slow one.
define_corners {*}[lmap corner $kit_corners { string tolower $corner }]
foreach corner $kit_corners {
  foreach vt $::env(KIT_VTS) {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner [string tolower $corner] \
        $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
}

# The kit's FF view of XOR2 and XNOR2 has arcs that its SS view lacks, and
# the timer warns of them when it first builds the graph. The graph is built
# right after the design is read, so that the warning is not taken for one
# of the constraints'.
proc build_timing_graph {} {
  report_worst_slack -max
}
