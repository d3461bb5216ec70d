source flow/common/kit.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)

save_image -width $::env(IMAGE_WIDTH) -display_option {Instances/Physical/* false} $::env(OUT_IMAGE)
