source flow/common/scan_stitch.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
set chains [stitch_scan_chains clk scan_en $in_ports $out_ports $::env(SCAN_CHAIN_MAX_LENGTH)]

set chain_file [open $::env(CHAIN_FILE) w]
foreach names $chains port $in_ports {
  puts "scan stitch: $port heads [llength $names] flops"
  foreach name $names {
    puts $chain_file "$port $name"
  }
}
close $chain_file

write_db $::env(OUT_DB)
