source flow/common/kit.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The ECO's cells in the highlight colour, over the placement alone. The
# selection needs the GUI, which runs offscreen, so the script ends the
# session itself.
set list [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $list]] \n] {
  select -type Inst -name [string map {\\ {}} $name] -highlight 0
}
close $list

save_image -resolution $::env(RESOLUTION) -area $::env(AREA) \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
exit
