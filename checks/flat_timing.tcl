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

set blocks [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)"]
set block_instances [lmap inst $blocks { get_full_name $inst }]
if {[llength $block_instances] == 0} {
  puts "FAIL flat timing: no instance of $::env(BLOCK) in $::env(TOP)"
  exit 1
}
foreach inst $blocks {
  if {![get_property $inst is_hierarchical]} {
    puts "FAIL flat timing: [get_full_name $inst] is a timing view, not the netlist of $::env(BLOCK)"
    exit 1
  }
}

set failed 0
proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::env(MODE) $name at $::corner: $detail"
  if {!$ok} {
    incr ::failed
  }
}

proc names {pins {count 3}} {
  join [lmap pin [lrange $pins 0 [expr {$count - 1}]] { get_full_name $pin }] ", "
}

# parasitics, the block's once for each instance
read_spef $::env(TOP_SPEF)
foreach inst $block_instances {
  read_spef -path $inst $::env(BLOCK_SPEF)
}

# Every net with a load must carry parasitics, in full. A driver without any
# is allowed only when nothing listens to it, such as an unused adder carry
# or SRAM read bit. A SPEF whose names miss the netlist annotates nothing and
# says little about it, so each driver of the report is looked up.
report_parasitic_annotation -report_unannotated > $report.parasitics
set file [open $report.parasitics]
set unannotated {}
set partial {}
set partly 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> section]} {
    set partly [expr {$section ne ""}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$partly} {
      lappend partial $name
    } else {
      lappend unannotated $name
    }
  }
}
close $file
proc loads {pin} {
  set found {}
  foreach other [sta::find_fanout_pins [list $pin] 1 0 0 1 1 1] {
    if {[get_property $other direction] eq "input" || ([get_property $other is_port] && $other ne $pin)} {
      lappend found $other
    }
  }
  return $found
}
set loaded $partial
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}} || [llength [loads $pin]]} {
    lappend loaded $name
  }
}
set nets [llength [get_nets -hierarchical *]]
result [expr {[llength $loaded] == 0}] parasitics [expr {[llength $loaded] == 0 ?
  "every loaded net of $nets annotated, [llength $unannotated] drivers without a load left out" :
  "[llength $loaded] loaded nets have no or partial parasitics, such as [join [lrange $loaded 0 2] {, }]"}]

# The netlists' endpoints: register data pins, clock gate enables, SRAM
# inputs and output ports. Registers include the SRAMs' sequential views.
set expected {}
foreach pin [all_registers -data_pins] {
  dict set expected $pin 1
}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $cell is_clock_gate] || [get_property [get_property $cell liberty_cell] is_memory]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        dict set expected $pin 1
      }
    }
  }
}
foreach port [all_outputs] {
  dict set expected [sta::find_pin [get_full_name $port]] 1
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

# An endpoint is timed when both its setup and its hold slack are finite, so
# a false path or a disabled check leaves it unconstrained. A pin that the
# netlist ties or the constraints hold at a constant is no endpoint and needs
# no timing, such as every scan enable pin in func.
proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
proc timed {pin} {
  expr {[get_property $pin slack_max] ne "INF" && [get_property $pin slack_min] ne "INF"}
}

# The timer also lists output pins without a load and clock pins without an
# arc, such as the register files' write clock, which have nothing to time.
set endpoints {}
set unconstrained {}
foreach pin [sta::endpoints] {
  if {![get_property $pin is_port] && ([get_property $pin direction] eq "output" || [get_property $pin is_clock])} {
    continue
  }
  dict set endpoints $pin 1
  if {![constant $pin] && ![timed $pin]} {
    lappend unconstrained $pin
  }
}
result [expr {[llength $unconstrained] == 0}] "unconstrained endpoints" [expr {[llength $unconstrained] == 0 ?
  "none of [dict size $endpoints]" :
  "[llength $unconstrained] of [dict size $endpoints], such as [names $unconstrained]"}]

# Every endpoint of the netlists that is not held at a constant must be among
# the timer's timed ones. A pin that no constraint reaches fails both this
# and the item above, such as an SRAM input that its view gives no check.
set held 0
set untimed {}
dict for {pin _} $expected {
  if {[constant $pin]} {
    incr held
  } elseif {![dict exists $endpoints $pin] || ![timed $pin]} {
    lappend untimed $pin
  }
}
set timed_count [expr {[dict size $endpoints] - [llength $unconstrained]}]
set detail "$timed_count timed by the timer, [expr {[dict size $expected] - $held}] in the netlists\
  ($held more held constant)"
result [expr {[llength $untimed] == 0}] "endpoint count" [expr {[llength $untimed] == 0 ? $detail :
  "$detail, [llength $untimed] of them not timed, such as [names $untimed]"}]

# Registers behind the block's clock gates must see the gated clock and have
# their data pins timed, in shift as in func. The walk follows the gated
# clock through the tree's buffers and inverters to the register clock pins.
proc clock_sinks {pin} {
  set sinks {}
  foreach load [loads $pin] {
    if {[get_property $load is_port]} {
      continue
    }
    set cell [get_cells -of_objects $load]
    set master [get_property $cell liberty_cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend sinks {*}[clock_sinks [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $load is_register_clock]} {
      lappend sinks $load
    }
  }
  return $sinks
}
set gates {}
foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  set name [get_full_name $cell]
  foreach inst $block_instances {
    if {[string first $inst/ $name] == 0} {
      lappend gates $cell
    }
  }
}
set registers 0
set faults {}
foreach gate $gates {
  set sinks [clock_sinks [get_pins -of_objects $gate -filter "direction == output"]]
  if {[llength $sinks] == 0} {
    lappend faults "[get_full_name $gate] drives no register"
  }
  foreach clock_pin $sinks {
    incr registers
    set register [get_cells -of_objects $clock_pin]
    if {[llength [get_property $clock_pin clocks]] == 0} {
      lappend faults "[get_full_name $clock_pin] sees no clock"
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[dict exists $expected $pin] && ![constant $pin] && (![dict exists $endpoints $pin] || ![timed $pin])} {
        lappend faults "[get_full_name $pin] is not timed"
      }
    }
  }
}
if {[llength $gates] == 0} {
  lappend faults "no clock gate in $::env(BLOCK)"
}
result [expr {[llength $faults] == 0}] "clock gates" [expr {[llength $faults] == 0 ?
  "[llength $gates] gates in [llength $block_instances] instances of $::env(BLOCK), $registers registers behind them clocked and timed" :
  "[llength $faults] faults, such as [join [lrange $faults 0 2] {; }]"}]

# A session without a timed path has no finite worst slack, and fails.
set worst {}
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    result [expr {$slack >= 0}] $check [format "worst slack %.1f ps, total negative slack %.1f ps" $slack $total]
    dict set worst $check [format %.1f $slack]
  } else {
    result 0 $check "no path timed, worst slack $slack"
    dict set worst $check none
  }
  report_checks -path_delay $delay -group_path_count 5 -digits 1 > $report.$check
}
puts "slack $::env(MODE) at $corner: setup [dict get $worst setup] ps, hold [dict get $worst hold] ps"
puts "flat timing of $::env(MODE) at $corner, [llength $block_instances] instances of $::env(BLOCK): [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
