set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_corner $::env(KIT_CORNER)

set kit_lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(KIT_VTS) {
  set tag [string range $vt 0 end-2]
  lappend kit_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  lappend kit_lefs {*}$::env(EXTRA_LEFS)
}

# Liberty for the corner, every flavour that the netlist uses. The kit holds
# a second SIMPLE view at FF, so each release is named.
foreach vt $::env(KIT_VTS) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
