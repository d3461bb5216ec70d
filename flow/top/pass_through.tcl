source flow/common/kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# channels between neighbouring tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xtc_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set channels [expr {[llength $tiles] - 1}]
for {set k 0} {$k < $channels} {incr k} {
  set west [[lindex $tiles $k 1] getBBox]
  set east [[lindex $tiles [expr {$k + 1}] 1] getBBox]
  set channel($k) [list [$west xMax] [$east xMin]]
}

# The west column takes a repeater at each input pin. A timing view holds a
# pin's wire only as a load, and the 89 um from the pin to the first channel
# read 4 to 5 ps of hold better in the view than in the layout.
set channel(west) [list [[$block getCoreArea] xMin] [[[lindex $tiles 0 1] getBBox] xMin]]

# channel rows and their fill points
# Beside the tiles a row is cut at each tile's halo. Above the tiles it runs
# on: the pass-through pins keep release 2.0's places, and 2.0's taller tiles
# reached 4.32 um higher. There the channel's part of the row is taken as if
# cut at the same halo, and its fill points step over the row's tap cells.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set endcap [$tap_master getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    lappend taps([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach k [array names channel] {
    lassign $channel($k) left right
    set y [$box yMin]
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set rows($k,$y) [list [$box xMin] [$box xMax] [$row getOrient]]
      set fill($k,$y) [expr {[$box xMin] + $endcap}]
    } elseif {[$box xMin] <= $left && [$box xMax] > $right} {
      set row_left [expr {$k eq "west" ? [$box xMin] : $left + $halo}]
      set rows($k,$y) [list $row_left [expr {$right - $halo}] [$row getOrient]]
      set fill($k,$y) [expr {$row_left + $endcap}]
    }
  }
}

proc row_of {k y} {
  foreach key [array names ::rows $k,*] {
    lassign [split $key ,] - row_y
    if {$y >= $row_y && $y < $row_y + [$::site getHeight]} {
      return $row_y
    }
  }
  error "no row in channel $k at [expr {$y / double($::dbu)}] um"
}

proc put {inst k y} {
  set row_y [row_of $k $y]
  lassign $::rows($k,$row_y) left right orient
  set x $::fill($k,$row_y)
  set width [[$inst getMaster] getWidth]
  if {[info exists ::taps($row_y)]} {
    foreach tap [lsort -integer -index 0 $::taps($row_y)] {
      lassign $tap tap_left tap_right
      if {$x < $tap_right && $x + $width > $tap_left} {
        set x $tap_right
      }
    }
  }
  if {$x + $width > $right - $::endcap} {
    error "row at [expr {$row_y / double($::dbu)}] um of channel $k is full"
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set ::fill($k,$row_y) [expr {$x + $width}]
}

# stage registers by name
foreach inst [$block getInsts] {
  if {[regexp {stage([12])_q\\?\[\d+} [$inst getName] -> stage]} {
    lappend registers($stage) $inst
  }
}
set bits [llength [lmap bterm [$block getBTerms] { expr {[string match tx_in_* [$bterm getName]] ? 1 : [continue]} }]]
foreach stage {1 2} {
  if {![info exists registers($stage)] || [llength $registers($stage)] != $bits} {
    error "expected $bits stage $stage registers"
  }
}

# tracing the pass-through cells
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc trace_forward {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SI SE}} {
        lappend loads $load
      }
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 1 && [llength $loads] == 0} {
      return [list $cells [lindex $ports 0]]
    }
    if {[llength $loads] != 1 || [llength $ports] != 0} {
      error "pass-through net [$net getName] fans out"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $cells [lindex $loads 0]]
    }
    if {[llength [input_of $inst]] != 1} {
      error "pass-through cell [$inst getName] has more than one input"
    }
    lappend cells $inst
    set iterm [output_of $inst]
  }
}

proc trace_backward {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [list $cells [lindex $ports 0]]
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[llength [input_of $inst]] != 1 || [[$inst getMaster] isSequential]} {
      error "pass-through input [$net getName] is driven by [$inst getName]"
    }
    set cells [linsert $cells 0 $inst]
    set iterm [lindex [input_of $inst] 0]
  }
}

proc port_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a repeater of the master given in each channel listed, the west column
# among them
set repeater_masters $::env(PASS_REPEATERS)
set repeater_channels [dict keys $repeater_masters]
set repeaters {}
set held {}

proc new_repeater {k y} {
  set index [llength $::repeaters]
  set master [$::db findMaster [dict get $::repeater_masters $k]]
  set repeater [odb::dbInst_create $::block $master pass_repeater_${k}_$index]
  set net [odb::dbNet_create $::block pass_net_${k}_$index]
  put $repeater $k $y
  lappend ::repeaters $repeater
  return [list $repeater $net]
}

proc repeat_before {load k y} {
  lassign [new_repeater $k $y] repeater net
  [$repeater findITerm A] connect [$load getNet]
  [$repeater findITerm Y] connect $net
  $load connect $net
  return [$repeater findITerm A]
}

proc repeat_after {driver k y} {
  lassign [new_repeater $k $y] repeater net
  set old [$driver getNet]
  $driver connect $net
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $old
  return [$repeater findITerm Y]
}

# segments between the pins and the stage registers
set first $::env(PASS_FIRST_CHANNEL)
set second $::env(PASS_SECOND_CHANNEL)
set crossed {}
for {set k 0} {$k < $channels} {incr k} {
  lappend crossed $k
}

# Inverting repeaters keep the bus's polarity only in pairs, so each
# segment must hold an even number of them.
set segments [list [concat west [lrange $crossed 0 [expr {$first - 1}]]] \
  [lrange $crossed [expr {$first + 1}] [expr {$second - 1}]] [lrange $crossed [expr {$second + 1}] end]]
foreach segment $segments {
  set inverting 0
  foreach k $segment {
    if {$k in $repeater_channels
        && [string match !* [get_property [get_lib_pins */[dict get $repeater_masters $k]/Y] function]]} {
      incr inverting
    }
  }
  if {$inverting % 2} {
    error "channels $segment hold $inverting inverting repeaters"
  }
}

# placing each bit
set sites {}
foreach register $registers(1) {
  lassign [trace_backward [$register findITerm D]] inputs in_port
  lassign [trace_forward [$register findITerm QN]] middle next
  set partner [$next getInst]
  if {$partner ni $registers(2)} {
    error "[$register getName] feeds [$partner getName], which is not a stage 2 register"
  }
  lassign [trace_forward [$partner findITerm QN]] outputs out_port
  set y [port_y $in_port]
  set out_y [port_y $out_port]

  foreach inst [concat $inputs [list $register] $middle] {
    put $inst $first $y
  }
  foreach inst [concat [list $partner] $outputs] {
    put $inst $second $out_y
  }
  foreach inst [list $register $partner] stage {1 2} port [list $in_port $out_port] {
    set location [$inst getLocation]
    lappend sites [list [$inst getName] $stage [$port getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] [$inst getOrient]]
  }

  set load [expr {[llength $inputs] ? [lindex [input_of [lindex $inputs 0]] 0] : [$register findITerm D]}]
  foreach k [concat [lreverse [lrange $crossed 0 [expr {$first - 1}]]] west] {
    if {$k in $repeater_channels} {
      set load [repeat_before $load $k $y]
    }
  }
  set load [$partner findITerm D]
  for {set k [expr {$second - 1}]} {$k > $first} {incr k -1} {
    if {$k in $repeater_channels} {
      set load [repeat_before $load $k $out_y]
    }
  }
  set driver [expr {[llength $outputs] ? [output_of [lindex $outputs end]] : [$partner findITerm QN]}]
  for {set k [expr {$channels - 1}]} {$k > $second} {incr k -1} {
    if {$k in $repeater_channels} {
      set driver [repeat_after $driver $k $out_y]
    }
  }

  lappend held {*}$inputs {*}$middle {*}$outputs
}

# Repairs leave the pass-through wires and repeaters as placed. They may still
# buffer the scan load off a register output and resize the synthesized cells.
set register_outputs {}
foreach register [concat $registers(1) $registers(2)] {
  lappend register_outputs [[$register findITerm QN] getNet]
}
foreach inst [concat $held $repeaters $registers(1) $registers(2)] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {CLK SE SI} && $net ni $register_outputs} {
      $net setDoNotTouch 1
    }
  }
}
foreach inst $repeaters {
  $inst setDoNotTouch 1
}

puts "pass-through: [llength $sites] registers, [llength $repeaters] repeaters"

set file [open $::env(SITE_FILE) w]
puts $file "register\tstage\tport\tx_um\ty_um\torientation"
foreach site [lsort -index 2 -dictionary $sites] {
  lassign $site name stage port x y orient
  puts $file [format "%s\t%d\t%s\t%.3f\t%.3f\t%s" [string map {\\ {}} $name] $stage $port $x $y $orient]
}
close $file

write_db $::env(OUT_DB)
