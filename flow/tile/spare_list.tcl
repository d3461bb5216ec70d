read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one line a spare cell: instance, cell, lower left corner in um, orientation
set lines {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
if {$lines eq ""} {
  error "the layout holds no spare cells"
}
set out [open $::env(OUT_FILE) w]
puts $out [join [lsort $lines] \n]
close $out
puts "spare list: [llength $lines] cells"

# dont_touch and placement status of every spare cell and net, ties included,
# for the spare check, which can't see them in a DEF
if {[info exists ::env(HELD_FILE)]} {
  set out [open $::env(HELD_FILE) w]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $out "instance [$inst getName] [$inst isDoNotTouch] [$inst getPlacementStatus]"
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      puts $out "net [$net getName] [$net isDoNotTouch] -"
    }
  }
  close $out
}
