source flow/common/kit.tcl
source flow/common/stage_checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SLVT is kept for the repair behind the clock tree, where the paths are known
set_dont_use $::env(PLACE_DONT_USE_CELLS)
check_constraints

# spare cells
source flow/tile/spares.tcl
add_spare_cells $::env(SPARE_REGISTERS) $::env(SPARE_CELLS) $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT)

# the scan enable and other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
hold_spare_cells
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/detail_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
  >> $::env(REPORT_DIR)/detail_place_paths.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
