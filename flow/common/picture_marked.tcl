source flow/common/kit.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)

# marked instances
set listed {}
if {[info exists ::env(MARK_LIST)] && $::env(MARK_LIST) ne ""} {
  set list [open $::env(MARK_LIST)]
  foreach name [split [string trim [read $list]] \n] {
    set name [string trim $name]
    if {$name ne ""} {
      dict set listed $name 1
    }
  }
  close $list
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set counts [dict create instances 0 masters 0 list 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $listed $name]} {
    gui::highlight_inst $name $::env(LIST_GROUP)
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] -anchor center -color $::env(LIST_COLOR) \
      -size $::env(LIST_MARK_SIZE) O
    dict incr counts list
    dict unset listed $name
  } elseif {[info exists ::env(MARK_INSTANCES)] && [string match $::env(MARK_INSTANCES) $name]} {
    gui::highlight_inst $name $::env(INSTANCE_GROUP)
    dict incr counts instances
  } elseif {[info exists ::env(MARK_MASTERS)] && [string match $::env(MARK_MASTERS) [$master getName]]
            && [$master getType] eq "CORE"} {
    gui::highlight_inst $name $::env(MASTER_GROUP)
    dict incr counts masters
  }
}
puts "marked: [dict get $counts instances] by instance name, [dict get $counts masters] by master,\
  [dict get $counts list] from the list"

# A listed name that the layout lacks stops the picture, since the list
# then belongs to another layout.
if {[dict size $listed] > 0} {
  puts "missing from $::env(IN_DEF): [dict keys $listed]"
  exit 1
}

# Highlights need the GUI, which runs offscreen and stays open after an
# error, so the script ends the session itself. The GUI writes no image
# without an area. At a resolution that was not a round figure (0.19995 um a
# pixel) the macros came out hatched, so the resolution is given directly.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
if {[catch {save_image -area $area -resolution $::env(RESOLUTION) \
      -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
      $::env(PICTURE)} message]} {
  puts "save_image: $message"
  exit 1
}
exit
