source flow/common/kit.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)

# Parasitics are estimated from the placement until the level is routed and
# extracted, so flat timing can run on placed levels.
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
