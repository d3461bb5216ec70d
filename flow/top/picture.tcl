source flow/common/kit.tcl

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(IN_DEF)

save_image -resolution 0.2 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE)
