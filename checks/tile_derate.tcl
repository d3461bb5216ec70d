# settings from make
foreach name {LIBS NETLISTS SPEFS TOP BLOCK SDC_FILE LABEL LATE EARLY OUT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL derate: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SDC_FILE) $::env(LIBS) $::env(NETLISTS) $::env(SPEFS)] {
  if {![file exists $path]} {
    puts "FAIL derate $::env(LABEL): $path is missing"
    exit 1
  }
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
}
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  puts "FAIL derate $::env(LABEL): $::env(SDC_FILE) names objects that the design lacks"
  exit 1
}

set failed 0
close [open $::env(OUT_REPORT) w]
proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] derate $::env(LABEL) $text"
  if {!$ok} {
    incr ::failed
  }
}

set blocks [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"]
if {[llength $blocks] == 0} {
  puts "FAIL derate $::env(LABEL): no instance of $::env(BLOCK) in $::env(TOP)"
  exit 1
}
set outputs {}
set inputs {}
foreach inst $blocks {
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
}

# pin names and arrivals of a path's points, in order
proc points_of {path} {
  lmap point [get_property $path points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
}

proc worst {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc full_report {title side args} {
  set file [open $::env(OUT_REPORT) a]
  puts $file "# $title"
  close $file
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 2 {*}$args \
    >> $::env(OUT_REPORT)
}

# The block's arc on a path out of it: the path starts at the block's output
# pin, and the arc is that pin's arrival less the clock's rising arrival at
# the instance's clock pin, late for setup and early for hold.
proc block_arc {path side} {
  lassign [lindex [points_of $path] 0] out out_time
  if {[lsearch -exact $::output_names $out] < 0} {
    return {}
  }
  set inst [get_cells -of_objects [get_pins $out]]
  set clock_pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] != 1} {
    return {}
  }
  set clock_pin [lindex $clock_pins 0]
  set clock_time [get_property $clock_pin arrival_${side}_rise]
  if {![string is double -strict $clock_time]} {
    return {}
  }
  list [get_full_name $clock_pin] $out [expr {$out_time - $clock_time}]
}
set output_names [lmap pin $outputs { get_full_name $pin }]

# paths out of a block: both measurements in one list per side, then the
# block's cell delays held at 1.0 and the same paths timed again
set out_paths {}
foreach {side factor check} [list max $::env(LATE) setup min $::env(EARLY) hold] {
  set path [worst $side -through $outputs]
  if {$path eq ""} {
    result 0 "$check out of $::env(BLOCK): no path timed"
    continue
  }
  # a path object lasts until the next search, so its figures are read first
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set arc [block_arc $path $side]
  if {$arc eq ""} {
    result 0 "$check out of $::env(BLOCK): the worst path does not start at an output of an instance with one clock pin"
    continue
  }
  lassign $arc clock_pin out derated
  full_report "$check path out of $::env(BLOCK) under $::env(SDC_FILE)" $side -from [get_pins $out] -to $end
  lappend out_paths [list $side $factor $check $clock_pin $out $end $derated $slack]
}

set in_paths {}
foreach {side check} {max setup min hold} {
  set path [worst $side -to $inputs]
  if {$path eq ""} {
    result 0 "$check into $::env(BLOCK): no path timed"
    continue
  }
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  full_report "$check path into $::env(BLOCK) under $::env(SDC_FILE)" $side -from $start -to $end
  lappend in_paths [list $side $check $start $end $slack]
}

set_timing_derate -cell_check -early 1.0
set_timing_derate -cell_check -late 1.0
foreach item $in_paths {
  lassign $item side check start end slack
  set path [worst $side -from $start -to $end]
  set plain [expr {$path eq "" ? "" : [get_property $path slack]}]
  if {$plain eq ""} {
    result 0 "$check into $::env(BLOCK): the path to [get_full_name $end] is not found again"
    continue
  }
  result [expr {abs($plain - $slack) < 0.01}] [format "%s into %s (%s to %s): slack %.2f ps,\
    %.2f ps with every check derate at 1.0" $check $::env(BLOCK) [get_full_name $start] [get_full_name $end] \
    $slack $plain]
}
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$::env(BLOCK)]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$::env(BLOCK)]
foreach item $out_paths {
  lassign $item side factor check clock_pin out end derated slack
  set path [worst $side -from [get_pins $out] -to $end]
  set arc [expr {$path eq "" ? {} : [block_arc $path $side]}]
  if {$arc eq "" || [lindex $arc 0] ne $clock_pin} {
    result 0 "$check out of $::env(BLOCK): the path through $out is not found again with the block's delays at 1.0"
    continue
  }
  set plain [lindex $arc 2]
  full_report "the same $check path with $::env(BLOCK)'s cell delays at 1.0" $side -from [get_pins $out] -to $end
  set ratio [expr {$plain > 0 ? $derated / $plain : 0}]
  result [expr {abs($ratio - $factor) < 0.001}] [format "%s out of %s (%s to %s, ending at %s, slack %.1f ps):\
    arc %.2f ps derated, %.2f ps plain, ratio %.4f for %s" $check $::env(BLOCK) $clock_pin $out [get_full_name $end] $slack \
    $derated $plain $ratio $factor]
}
puts "derate $::env(LABEL): [expr {$failed ? "FAIL, $failed items" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
