source flow/top/route_checks.tcl

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(IN_DEF)
}

check_pass_layers $::env(PASS_LAYERS)
