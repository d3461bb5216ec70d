source flow/top/session.tcl
source flow/top/route_checks.tcl
source flow/common/stage_checks.tcl
source $::env(ROUTE_HOOKS)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_top_constraints
route_nets_on_layers [pass_through_nets] $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)
set block [ord::get_db_block]

# cells and places before the change
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# the map: instance, pin, net
set bindings {}
set file [open $::env(MAP_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 3} {
    error "map line not understood: $line"
  }
  lappend bindings $words
}
close $file

global_route -start_incremental

# Every net that loses or gains a pin is routed again, tie nets included.
set touched {}
set created {}
foreach binding $bindings {
  lassign $binding name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match refused_* $net_name]} {
      error "net $net_name is not in the layout and is not a new net"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  # spare cells are held against the flow's repairs; the hold is lifted
  # for the binding alone
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name 1
}
puts "eco: [llength $bindings] pins bound, [llength $created] nets created"

# a used spare has no pin left on a tie net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set tied 0
  set bound 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[string match spare_*_low_* [[$iterm getNet] getName]]} {
        incr tied
      } else {
        incr bound
      }
    }
  }
  if {$tied && $bound} {
    error "[$inst getName] has inputs on a tie net and on logic"
  }
}

# each new or changed net has exactly one driver
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "net $net_name has $drivers drivers"
  }
}

# The used flop joins the chain of the flop that drives its scan input,
# right after it.
set chains {}
set file [open $::env(IN_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend chains [regexp -all -inline {\S+} $line]
  }
}
close $file
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {[string match spare_*_low_* [$net getName]]} {
    continue
  }
  set previous ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set previous [[$iterm getInst] getName]
    }
  }
  set position [lsearch -exact -index 1 $chains $previous]
  if {$position < 0} {
    error "the scan input of [$inst getName] comes from $previous, which is on no chain"
  }
  set port [lindex $chains $position 0]
  set chains [linsert $chains [expr {$position + 1}] [list $port [$inst getName]]]
  set length [llength [lsearch -all -exact -index 0 $chains $port]]
  puts "eco: [$inst getName] joins $port after $previous, which now holds $length flops"
}
set file [open $::env(OUT_CHAINS) w]
foreach link $chains {
  puts $file [join $link " "]
}
close $file

set rerouted 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets to route, [llength $created] new and $rerouted with their wires taken off"
set list [open $::env(OUT_NETS) w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# no cell added, moved, removed or resized
set places_after [cell_places]
if {$places_after ne $places_before} {
  error "the change moved, added, removed or resized cells"
}
puts "eco: [dict size $places_after] cells, each with its 2.0 master, place and orientation"

check_placement -verbose
check_supplies
check_pass_sites $::env(SITE_FILE)
check_wires_over_tiles [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]
report_layer_misses
check_pass_layers [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]

write_db $::env(OUT_DB)
