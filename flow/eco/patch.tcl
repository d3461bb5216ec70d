# Adds the patch to the database that is read, places its cells where
# they belong without legalising them, and stitches the new registers into
# their chains. Sourced by the routing stage of the ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH_CELLS)

# instances by their plain name, without the escapes of the database
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {pattern} {
  set found [dict filter $::by_name key $pattern]
  if {[dict size $found] != 1} {
    error "[dict size $found] instances match $pattern"
  }
  return [lindex $found 1]
}

proc pin_net {pattern pin} {
  set net [[[find_inst $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pattern/$pin is not connected"
  }
  return $net
}

# An input port's net as the logic reads it, behind the port buffer.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A signal with a buffer tree is read from the copy of its own polarity
# whose driver is nearest the patch, so that the new load lands on a leaf
# rather than on the register or the port buffer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc nearest_copy {net target} {
  lassign [center $target] tx ty
  set best $net
  set distance ""
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    set driver [driver_of $current]
    if {$parity == 0 && $driver ne "NULL"} {
      lassign [center $driver] x y
      set d [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance eq "" || $d < $distance} {
        set best $current
        set distance $d
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $seen $output] && ![$output isDoNotTouch]} {
        dict set seen $output 1
        lappend queue [list $output [expr {$parity ^ $flip}]]
      }
    }
  }
  return $best
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter]}] [expr {[$box yCenter]}]]
}

# what each port of the patch connects to: {kind anchor net}, where a load
# replaces the net on the anchor's pin
set core u_control.u_register_core
set port u_control.u_axi_port
set core_target [find_inst $core.adapt_q*]
set port_target [find_inst $port.request_count_q*]
set binding [dict create]
proc bind_output {patch_port pattern {target core}} {
  set net [nearest_copy [pin_net $pattern QN] [set ::${target}_target]]
  dict set ::binding $patch_port [list read [driver_of $net] $net]
}
proc bind_port {patch_port name} {
  set net [nearest_copy [port_net $name] $::port_target]
  dict set ::binding $patch_port [list read [driver_of $net] $net]
}
proc bind_next {patch_port patch_port_eco pattern} {
  dict set ::binding $patch_port [list read [find_inst $pattern] [pin_net $pattern D]]
  dict set ::binding $patch_port_eco [list drive [find_inst $pattern] D]
}

bind_port s_axi_aresetn s_axi_aresetn
bind_port s_axi_arvalid s_axi_arvalid
for {set bit 0} {$bit < 12} {incr bit} {
  bind_port araddr_word\[$bit\] s_axi_araddr\[[expr {$bit + 2}]\]
  bind_port awaddr_word\[$bit\] s_axi_awaddr\[[expr {$bit + 2}]\]
}
bind_output port_state_n\[0\] $port.state_q\\\[0\\\]* port
bind_output port_state_n\[1\] $port.state_q\\\[1\\\]* port
bind_output read_ready_n $port.read_ready_q* port
bind_output core_reset u_reset.stage2_q*
foreach name {valid write table store id control status command count} {
  bind_output request_${name}_n $port.request_${name}_q*
}
for {set bit 0} {$bit < 4} {incr bit} {
  bind_output request_wstrb_n\[$bit\] $port.request_wstrb_q\\\[$bit\\\]*
}
for {set bit 0} {$bit < 16} {incr bit} {
  bind_output request_wdata_n\[$bit\] $port.request_wdata_q\\\[$bit\\\]*
}
bind_output pending_n $core.pending_q*
bind_output response_valid_n $core.response_valid_q*
for {set bit 0} {$bit < 32} {incr bit} {
  bind_next rdata_next\[$bit\] rdata_next_eco\[$bit\] $core.response_rdata_q\\\[$bit\\\]*
}
bind_next error_next error_next_eco $core.response_error_q*
for {set column 0} {$column < 8} {incr column} {
  bind_next adapt_next\[$column\] adapt_next_eco\[$column\] gen_column\\\[$column\\\].u_feeder.cfg_adapt_q*
  bind_next bypass_next\[$column\] bypass_next_eco\[$column\] gen_column\\\[$column\\\].u_feeder.cfg_bypass_q*
}

# Each clock reaches the new registers from the leaf of a register beside
# them, and the scan enable from that register's own net.
set clock_anchor [dict create clk [find_inst $core.adapt_q*] s_axi_aclk [find_inst $port.request_count_q*]]

foreach entry $patch_ports {
  lassign $entry name direction
  if {![dict exists $binding $name] && ![dict exists $clock_anchor $name]} {
    error "patch port $name has no binding"
  }
}

# Registers take the names that synthesis of the 1.1 RTL gives them, and the
# scan twins of the 1.0 flow.
set register_prefix [dict create hold_q $core bypass_mask_q $core request_subcarrier_q $port]
proc register_name {name} {
  regexp {^([a-z_]+)} $name -> base
  return [string map {[ \\[ ] \\]} "[dict get $::register_prefix $base].$name"]
}

# nets of the patch, new unless a port binds them
set nets [dict create]
proc patch_net {name} {
  if {[dict exists $::binding $name]} {
    lassign [dict get $::binding $name] kind anchor net
    if {$kind eq "read"} {
      return $net
    }
  }
  if {![dict exists $::nets $name]} {
    set clean [string map {[ _ ] {} _ {}} $name]
    dict set ::nets $name [odb::dbNet_create $::block "eco1_$clean"]
  }
  return [dict get $::nets $name]
}

set db [ord::get_db]
set added {}
set registers {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[string match DFFHQN* $master]} {
    regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive suffix
    set inst [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] [register_name $name]]
    lappend registers $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_[string trim $name _]"]
  }
  foreach {pin net} $pins {
    if {[dict exists $clock_anchor $net]} {
      set anchor [dict get $clock_anchor $net]
      [$inst findITerm $pin] connect [[$anchor findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
      continue
    }
    if {$net in {0 1}} {
      error "$name/$pin is tied to $net"
    }
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

# outputs of the patch replace the data inputs of the changed registers
dict for {name entry} $binding {
  lassign $entry kind anchor pin
  if {$kind eq "drive"} {
    set iterm [$anchor findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $name]
  }
}
puts "patch: [llength $added] cells, [llength $registers] registers, [dict size $nets] new nets"

# A register starts beside the register its clock comes from, a gate that
# reads or drives a 1.0 net at the mean place of those nets' registers, and
# any other gate at the mean of its neighbours in the patch.
proc mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set anchor_of [dict create]
dict for {name entry} $binding {
  lassign $entry kind anchor
  if {$anchor ne "NULL"} {
    dict set anchor_of [patch_net $name] [center $anchor]
  }
}
set place [dict create]
set neighbours [dict create]
foreach inst $added {
  set fixed {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[dict exists $anchor_of $net]} {
      lappend fixed [dict get $anchor_of $net]
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other getInst] in $added} {
        lappend linked [$other getInst]
      }
    }
  }
  if {$inst in $registers} {
    set clock [expr {[string match *request_subcarrier_q* [$inst getName]] ? "s_axi_aclk" : "clk"}]
    dict set place $inst [center [dict get $clock_anchor $clock]]
  } elseif {[llength $fixed]} {
    dict set place $inst [mean $fixed]
  } else {
    dict set neighbours $inst $linked
  }
}
set start [center [dict get $clock_anchor clk]]
for {set round 0} {$round < 20} {incr round} {
  dict for {inst linked} $neighbours {
    set points [lmap peer $linked {expr {[dict exists $place $peer] ? [dict get $place $peer] : [continue]}}]
    dict set place $inst [mean [concat $points [list [expr {[dict exists $place $inst] ? [dict get $place $inst] : $start}]]]]
  }
}
foreach inst $added {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Scan: the new clk registers join the chain of the register they start
# beside, ahead of it, nearest first, and the port's register its own.
proc insert_in_chain {next flops} {
  set order {}
  set here [center $next]
  while {[llength $flops]} {
    set best ""
    set distance 0
    foreach flop $flops {
      lassign [center $flop] x y
      set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $d < $distance} {
        set best $flop
        set distance $d
      }
    }
    lappend order $best
    set here [center $best]
    set flops [lsearch -all -inline -not -exact $flops $best]
  }
  set order [lreverse $order]

  set source [[$next findITerm SI] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $source
  return $order
}
set core_flops [lmap inst $registers {expr {[string match *request_subcarrier_q* [$inst getName]] ? [continue] : $inst}}]
set port_flops [lmap inst $registers {expr {[string match *request_subcarrier_q* [$inst getName]] ? $inst : [continue]}}]
set inserted [dict create]
dict set inserted [dict get $clock_anchor clk] [insert_in_chain [dict get $clock_anchor clk] $core_flops]
dict set inserted [dict get $clock_anchor s_axi_aclk] [insert_in_chain [dict get $clock_anchor s_axi_aclk] $port_flops]

# the chain list, with the new registers ahead of their chain neighbour
set chains_in [open $::env(IN_CHAINS)]
set chains_out [open $::env(OUT_CHAINS) w]
set placed 0
while {[gets $chains_in line] >= 0} {
  lassign $line chain name
  dict for {next order} $inserted {
    if {$name eq [$next getName]} {
      foreach flop $order {
        puts $chains_out "$chain [$flop getName]"
        incr placed
      }
    }
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
if {$placed != [llength $registers]} {
  error "$placed of [llength $registers] new registers found a chain"
}
