source flow/common/kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)

# The graph is built before the constraints are read, so that the kit's
# warnings on its FF arcs are not taken for the constraints'.
report_worst_slack -max

# The mode's own constraints, as sign-off reads them behind the built tree.
# read_constraints is not used, since it leaves scan_en switching.
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "constraints in $::env(SDC_FILE) name objects that do not exist or do nothing"
}
report_worst_slack -max
report_worst_slack -min

# Port budgets count from a register near the mean clock arrival. Outside the
# block that register is not seen, so each delay takes in its early or late
# arrival at this corner: inputs launch late for setup and early for hold,
# and outputs are captured the other way round.
proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 [get_pins $pin]
  }
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [list $early $late]
}

set raw $::env(OUT_SDC).raw
write_sdc $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file

set arrivals {}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
      -> kind delay options pin ports]} {
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [clock_arrival $pin]
    }
    lassign [dict get $arrivals $pin] early late
    set side [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
    switch $kind,$side {
      input,max { set delay [expr {$delay + $late}] }
      input,min { set delay [expr {$delay + $early}] }
      output,max { set delay [expr {$delay - $early}] }
      output,min { set delay [expr {$delay - $late}] }
    }
    lappend kept [format "set_%s_delay %.4f %s %s" $kind $delay $options $ports]
  } elseif {[regexp {^current_design|get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    # inner objects, such as the SRAMs' derates, which the timing model holds already
    incr dropped
  } elseif {![string match #* $line]} {
    lappend kept $line
  }
}
if {![dict size $arrivals]} {
  error "no port delay counts from a register; is the clock tree built?"
}

set block [[ord::get_db_block] getName]
set file [open $::env(OUT_SDC) w]
dict for {pin times} $arrivals {
  puts $file "# Port delays take in the clock arrival at $pin, [join $times { to }] ps."
}
puts $file [join $kept \n]
# The model's delay arcs are written without the derate and its check arcs
# with it, so the cell-delay derate kept above applies to the delay arcs once
# and leaves the checks as they are.
puts $file "# The timing model's delay arcs are plain and its check arcs carry the block's derates:"
puts $file "# the cell-delay derate above applies to the delay arcs alone, once."
close $file
file delete $raw
puts "[llength $kept] lines kept, $dropped on inner objects dropped"

# The top's pass-through segments at this corner, for the register sites:
# the segment into each stage register, and out of it to the next stage or
# to its output port. Scan outputs are left out, although a stage register
# may end a chain.
if {[info exists ::env(OUT_PASS_SLACKS)]} {
  source flow/top/route_checks.tcl

  proc worst_path {side args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
    if {$path eq ""} {
      return [list - -]
    }
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }

  set sites [pass_register_sites]
  set into {}
  set out {}
  dict for {name site} $sites {
    lassign [worst_path max -to [get_pins $name/D]] setup start
    lassign [worst_path min -to [get_pins $name/D]] hold
    dict set into $name [list $setup $hold $start]
    if {[regexp {^(.*)/[^/]+$} $start -> previous] && [dict exists $sites $previous]} {
      dict set out $previous [list $setup $hold [get_full_name [get_pins $name/D]]]
    }
  }
  foreach port [get_ports $::env(PASS_OUTPUTS)] {
    lassign [worst_path max -to $port] setup start
    lassign [worst_path min -to $port] hold
    if {[regexp {^(.*)/[^/]+$} $start -> previous] && [dict exists $sites $previous]} {
      dict set out $previous [list $setup $hold [get_full_name $port]]
    }
  }

  set file [open $::env(OUT_PASS_SLACKS) w]
  puts $file [join {register stage x_um y_um orientation from to in_setup_ps in_hold_ps out_setup_ps out_hold_ps} \t]
  dict for {name site} $sites {
    lassign $site stage x y orient
    lassign [dict get $into $name] in_setup in_hold start
    lassign [expr {[dict exists $out $name] ? [dict get $out $name] : {- - -}}] out_setup out_hold end
    puts $file [join [list $name $stage [format %.3f $x] [format %.3f $y] $orient $start $end \
      $in_setup $in_hold $out_setup $out_hold] \t]
  }
  close $file
  puts "pass-through: [dict size $sites] registers, [dict size $out] with a segment out"
}
