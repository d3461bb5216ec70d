set mode $::env(MODE)
set corner $::env(CORNER)
set count $::env(PATH_COUNT)
set report [file join $::env(REPORT_DIR) ${mode}_$corner]
set label "$::env(LEVEL) $mode at $corner"

set failed 0
proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::label $name: $detail"
  if {!$ok} {
    incr ::failed
  }
}
proc stop {detail} {
  puts "FAIL $::label: $detail"
  puts "timing paths of $::label: FAIL"
  exit 1
}

foreach path [list $::env(NETLIST) $::env(SESSION) $::env(FACTS) $::env(MASTERS)] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# Sign-off's own session script names the libraries, SPEF, constraints and
# variables of this mode and corner. Only its plain settings are read, in a
# safe interpreter, so nothing else of it runs here.
set reader [interp create -safe]
$reader eval [list array set ::env [list FLOW_HOME $::env(FLOW_HOME)]]
$reader eval {namespace eval ::so {}}
set file [open $::env(SESSION)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set ::so::(libs|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $file
set session {}
foreach name {libs spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    stop "$::env(SESSION) sets no $name"
  }
  dict set session $name [$reader eval [list set ::so::$name]]
}
interp delete $reader
foreach path [concat [dict get $session libs] [dict get $session spef]] {
  if {![file exists $path]} {
    stop "$path, named by the session, is missing"
  }
}

# sign-off's worst slacks of the session, listed in ns
set reference {}
set file [open $::env(FACTS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^worst\t(max|min)\t(-?[0-9.]+)$} $line -> delay slack]} {
    dict set reference $delay [expr {$slack * 1000.0}]
  }
}
close $file
foreach delay {max min} {
  if {![dict exists $reference $delay]} {
    stop "no worst $delay slack in $::env(FACTS)"
  }
}

# The constraints' arrival procedure leaves the macros' clock pins out of the mean
# clock arrival only where it finds the layout database's block masters,
# which sta has none of. Without them the port budgets move by up to 0.5 ps
# at the top, so a stand-in answers its query with the block masters that
# sign-off's export listed.
set blocks {}
set file [open $::env(MASTERS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^MASTER (\S+) BLOCK } $line -> name]} {
    lappend blocks $name
  }
}
close $file
namespace eval ::ord {}
namespace eval ::timing_paths {}
proc ::ord::get_db {} {
  return ::timing_paths::database
}
proc ::timing_paths::database {method} {
  return ::timing_paths::library
}
proc ::timing_paths::library {method} {
  return [info commands ::timing_paths::master_*]
}
proc ::timing_paths::master {name method} {
  expr {$method eq "isBlock" ? 1 : $name}
}
foreach name $blocks {
  interp alias {} ::timing_paths::master_$name {} ::timing_paths::master $name
}

suppress_msg 1212
foreach lib [dict get $session libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The SPEF is read before the constraints, because the port budgets count
# from the mean clock arrival over the extracted tree.
read_spef [dict get $session spef]
report_parasitic_annotation -report_unannotated > $report.parasitics

set ::clock_tree_built 1
dict for {name value} [dict get $session vars] {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc [dict get $session sdc] {
  if {[file pathtype $sdc] ne "absolute"} {
    set sdc [file join [dict get $session root] $sdc]
  }
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The worst paths across every path group, one a endpoint. Each must agree
# with sign-off's worst slack to 0.1 ps, or this session is not sign-off's.
set options {-fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks options full_clock_expanded 0
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  sta::redirect_file_begin $report.$check.rpt
  sta::report_path_ends $ends
  sta::redirect_file_end

  set slacks {}
  set rank 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    lappend slacks $slack
    puts [format "PATH %s %s %d %.1f ps %s to %s, group %s" $label $check [incr rank] $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end endpoint_clock]]]
  }
  if {[llength $ends] < $count} {
    result 0 "$check paths" "[llength $ends] of $count found"
    continue
  }
  set worst [lindex $slacks 0]
  set signoff [dict get $reference $delay]
  result [expr {abs($worst - $signoff) <= 0.1}] $check \
    [format "worst slack %.1f ps, sign-off %.1f ps, third %.1f ps" $worst $signoff [lindex $slacks end]]
}

puts "timing paths of $label: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
