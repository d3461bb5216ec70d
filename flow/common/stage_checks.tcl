# a warning while the constraints are read, such as a name that matches nothing, stops the stage
proc read_constraints {sdc} {
  # the layout times and repairs the scan enable tree at the functional period
  set ::scan_en_free 1
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints in $sdc name objects that do not exist or do nothing"
  }
}

proc check_constraints {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "timing constraints leave gaps"
  }
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Before legalization check_placement would flag every movable cell, so the
# fixed ones (macros, taps, scripted registers) are checked here alone.
proc check_fixed_cells {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach row [$block getRows] {
    set orient([[$row getBBox] yMin]) [dict get {R0 {R0 MY} MX {MX R180}} [$row getOrient]]
    set site_width [[$row getSite] getWidth]
  }

  set faults {}
  set by_row {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] lies outside the die"
    }
    if {[string match CORE* [[$inst getMaster] getType]]} {
      if {![info exists orient([$box yMin])] || [$inst getOrient] ni $orient([$box yMin])} {
        lappend faults "[$inst getName] is not on a row in its orientation"
      } elseif {([$box xMin] - [$core xMin]) % $site_width} {
        lappend faults "[$inst getName] is off the site grid"
      }
      dict lappend by_row [$box yMin] $entry
    } else {
      lappend macros $entry
    }
  }

  # overlaps: neighbours within a row, and every macro against all others
  dict for {y entries} $by_row {
    set previous {}
    foreach entry [lsort -integer -index 0 $entries] {
      if {$previous ne "" && [lindex $previous 2] > [lindex $entry 0]} {
        lappend faults "[lindex $entry 4] overlaps [lindex $previous 4]"
      }
      set previous $entry
    }
  }
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1 name
    foreach entry [concat {*}[dict values $by_row] $macros] {
      lassign $entry ex0 ey0 ex1 ey1 other
      if {$other ne $name && $ex0 < $x1 && $x0 < $ex1 && $ey0 < $y1 && $y0 < $ey1} {
        lappend faults "$name overlaps $other"
      }
    }
  }

  if {$faults ne ""} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] faults in the fixed cells"
  }
}
