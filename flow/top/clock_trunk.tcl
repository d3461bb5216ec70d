proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Each branch buffer stands midway between the outermost columns that it
# feeds, so every tile column is reached through the same number of buffers
# and the same length of trunk. Returns {column tap_net} pairs.
proc trunk_branch {name input columns y} {
  set x [expr {([dict get [lindex $columns 0] x] + [dict get [lindex $columns end] x]) / 2.0}]
  set net [add_clock_buffer $name $::env(CLOCK_TRUNK_BUFFER) $x $y $input]
  if {[llength $columns] <= $::env(CLOCK_TAP_COLUMNS)} {
    return [lmap column $columns { list [dict get $column name] $net }]
  }
  set half [expr {[llength $columns] / 2}]
  concat [trunk_branch ${name}_0 $net [lrange $columns 0 $half-1] $y] \
    [trunk_branch ${name}_1 $net [lrange $columns $half end] $y]
}

proc nearest_column {columns x} {
  set best ""
  foreach column $columns {
    set distance [expr {abs([dict get $column x] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [dict get $column name]
      set best_distance $distance
    }
  }
  return $best
}

# column delay chains: a new buffer goes in at the tap, ahead of the others
proc lengthen_column {column} {
  set head [dict get $::column_heads $column]
  set count [llength [dict get $::column_delays $column]]
  if {$count >= $::env(COLUMN_DELAY_LIMIT)} {
    error "$column still lags after $count delay buffers"
  }
  set input [[$head findITerm A] getNet]
  lassign [$head getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [add_clock_buffer clk_${column}_delay_$count $::env(COLUMN_DELAY_BUFFER) \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $input]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  dict set ::column_heads $column [[ord::get_db_block] findInst clk_${column}_delay_${count}_buffer]
  dict lappend ::column_delays $column $net
}

proc shorten_column {column} {
  set head [dict get $::column_heads $column]
  set input [[$head findITerm A] getNet]
  set net [[$head findITerm Y] getNet]
  set next [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set next $iterm
    }
  }
  $next disconnect
  $next connect $input
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  dict set ::column_heads $column [$next getInst]
  dict set ::column_delays $column [lrange [dict get $::column_delays $column] 0 end-1]
}

# mean clk arrival of each column's registers, as the port budgets count it
proc column_arrivals {scene} {
  dict map {column pins} $::column_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_pin_arrival $pin $scene]}]
    }
    expr {$total / [llength $pins]}
  }
}

proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The tile's registers lie between the min and max clock tree paths of its
# timing view, so the top's registers are aimed at the middle of the two for
# a rising edge, at the slew that the tile's clock pin sees.
proc tile_insertion {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set templates {}
  foreach {- name index} [regexp -all -inline \
    {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> template values]} {
      error "$lib has no $type"
    }
    set total [expr {$total + [interpolate [dict get $templates $template] [split $values ,] $slew]}]
  }
  expr {$total / 2}
}

proc interpolate {index values at} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $at > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}
