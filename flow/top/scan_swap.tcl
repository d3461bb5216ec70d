source flow/common/scan_swap.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
puts "scan swap: [swap_scan_flops scan_en] flops now scan flops"
global_connect
write_db $::env(OUT_DB)
