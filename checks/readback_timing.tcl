foreach path [concat $::env(SDC_FILE) $::env(LIBS) $::env(NETLISTS) $::env(LEFS) $::env(SPEFS)] {
  if {![file exists $path]} {
    puts "FAIL read-back: $path is missing"
    exit 1
  }
}

# The view side reads the abstract and the timing model with the parent
# netlist, and the level's own side its netlist and parasitics.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

foreach spef $::env(SPEFS) {
  read_spef $spef
  set ::clock_tree_built 1
}

with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  puts "FAIL read-back: $::env(SDC_FILE) names objects that the design lacks"
  exit 1
}

# worst setup and hold slack of the paths from each input and to each
# output, clocks left out; a port without a path gets a dash
proc worst_slack {side port} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set slacks [lmap path $paths { get_property $path slack }]
  expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "-"}
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] { get_full_name $port }]
}
set file [open $::env(OUT_SLACKS) w]
puts $file "port\tdirection\tsetup_ps\thold_ps"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  puts $file [join [list $name [get_property $port direction] [worst_slack max $port] [worst_slack min $port]] \t]
  incr timed
}
close $file
puts "read-back: $timed ports of $::env(TOP) written to $::env(OUT_SLACKS)"
