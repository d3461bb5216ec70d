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

# timing on the extracted wires
foreach corner $kit_corners {
  read_spef -corner [string tolower $corner] $::env(IN_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/eco_before.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(REPORT_DIR)/eco_before.rpt

# the pins and places of each net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Hold into the first pass-through stage rests on the skew between clock
# leaves alone, so the register's input net is opened for a hold buffer. Its
# wire keeps the layers set above.
foreach inst [$block getInsts] {
  if {[regexp {stage1_q\\?\[\d+} [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 0
  }
}

# repair on the extracted wires
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$rerouted routed nets changed by the repair"

# fill and route again
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
check_placement -verbose
check_supplies
check_pass_sites $::env(SITE_FILE)
check_wires_over_tiles [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]
report_layer_misses
check_pass_layers [list $::env(PASS_BOTTOM_LAYER) $::env(PASS_TOP_LAYER)]

write_db $::env(OUT_DB)
