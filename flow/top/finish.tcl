source flow/top/route_checks.tcl
read_db $::env(IN_DB)

# The DEF is written ahead of any extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)
write_pass_sites $::env(SITE_FILE)
report_pass_buffers
