set kit_dir $::env(FLOW_HOME)/platforms/asap7
set corner [string toupper $::env(CORNER)]
set report [file join $::env(REPORT_DIR) $::env(MODE)_[string tolower $corner]]

# a missing input fails the check before anything is read
foreach path [list $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF) \
    {*}$::env(MACRO_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL flat timing: $path is missing"
    exit 1
  }
}

# every flavour of the kit at the corner
foreach vt $::env(KIT_VTS) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# the block's netlist stands in for its black box in the top's
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set block_instances [lmap inst [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"] { get_full_name $inst }]
if {[llength $block_instances] == 0} {
  puts "FAIL flat timing: no instance of $::env(BLOCK) in $::env(TOP)"
  exit 1
}

# parasitics, the block's once for each instance
read_spef $::env(TOP_SPEF)
foreach inst $block_instances {
  read_spef -path $inst $::env(BLOCK_SPEF)
}

# A SPEF whose names miss the netlist's annotates nothing and says little
# about it, so the drivers left without parasitics (unused outputs and
# ports) must stay a small share of the nets.
report_parasitic_annotation > $report.parasitics
set file [open $report.parasitics]
regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated
close $file
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > 0.05 * $nets} {
  puts "FAIL flat timing: $unannotated drivers of $nets nets have no parasitics"
  exit 1
}

# behind a built tree the port budgets count from the mean clock arrival,
# which the constraints compute only when they know the tree is there
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

set failed 0
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set ok [expr {$slack >= 0}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s %s %s at %s: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $::env(MODE) $check $corner $slack $total]
  report_checks -path_delay $delay -group_path_count 5 -digits 1 > $report.$check
}
puts "flat timing of $::env(MODE) at $corner, [llength $block_instances] instances of $::env(BLOCK): [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
