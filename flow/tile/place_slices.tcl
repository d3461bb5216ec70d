set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
source flow/tile/slice_plan.tcl

# find the registers and their slots
set sites {}
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(own_q|lo_q|hi_q|out_data_q)(?:_reg)?\[(\d+)\]} $name -> register bit]} {
    set lane [expr {$bit / 24}]
    set polarization [expr {$bit % 24 / 12}]
    set slot [expr {$bit % 12}]
    set x [slot_x $lane $slot]
    switch $register {
      own_q { set row [slot_row [lindex $own_rows $polarization] $slot] }
      out_data_q { set row [slot_row [lindex $out_rows $polarization] $slot] }
      default { set row [slot_row [input_row $register $polarization] $slot] }
    }
  } elseif {[regexp {^coef_q(?:_reg)?\[(\d+)\](?:\[(\d+)\])?} $name -> index bit]} {
    if {$bit eq ""} {
      set bit [expr {$index % 12}]
      set index [expr {$index / 12}]
    }
    set register coef_q
    set x [coef_slot_x [expr {$bit / 6}]]
    set row [coef_row $index [expr {$bit % 6}]]
  } else {
    continue
  }
  dict incr found $register
  lappend sites [list $inst $x $row]
}
set word_bits [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {own_data\[*}]]
foreach register {own_q lo_q hi_q coef_q out_data_q} bits [list $word_bits $word_bits $word_bits 96 $word_bits] {
  if {![dict exists $found $register] || [dict get $found $register] != $bits} {
    error "the netlist does not hold the $bits bits of $register"
  }
  puts "slices: $bits $register bits"
}

# rows and what the taps already hold
foreach row [$block getRows] {
  set index [expr {int(round(([[$row getBBox] yMin] / double($dbu) - $core_y0) / $row_height))}]
  set orient($index) [$row getOrient]
  set taken($index) {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set index [expr {int(round(([$box yMin] / double($dbu) - $core_y0) / $row_height))}]
    lappend taken($index) [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}

# Each register goes to the free site nearest its slot, clear of taps and
# never more than a slot away, and is fixed there (FIRM is FIXED in DEF).
set site_file [open $::env(SITE_FILE) w]
foreach site $sites {
  lassign $site inst x row
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set placed 0
  for {set step 0} {$step <= 2 * $slot_sites && !$placed} {incr step} {
    set try [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set clear 1
    foreach {x0 x1} $taken($row) {
      if {$try < $x1 - 0.001 && $try + $width > $x0 + 0.001} {
        set clear 0
      }
    }
    if {$clear} {
      $inst setOrient $orient($row)
      $inst setLocation [expr {int(round($try * $dbu))}] [expr {int(round([row_y $row] * $dbu))}]
      $inst setPlacementStatus FIRM
      lappend taken($row) $try [expr {$try + $width}]
      puts $site_file [format "%s %.3f %.3f" [$inst getName] $try [row_y $row]]
      set placed 1
    }
  }
  if {!$placed} {
    error "no free site near [$inst getName]"
  }
}
close $site_file

write_db $::env(OUT_DB)
