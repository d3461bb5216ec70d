source flow/common/kit.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)

set view [list -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false}]
save_image {*}$view $::env(OUT_IMAGE)

# second picture with the scripted registers alone, in a session that is not saved
set scripted {}
set sites [open $::env(SITE_FILE)]
while {[gets $sites line] >= 0} {
  dict set scripted [lindex [split $line] 0] 1
}
close $sites
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $scripted [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image {*}$view $::env(OUT_SLICE_IMAGE)
