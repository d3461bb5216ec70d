set report $::env(REPORT_DIR)/detail_place_timing.rpt

report_design_area
report_wns
report_tns
report_worst_slack -min

proc paths {title args} {
  upvar report report
  set file [open $report a]
  puts $file "\n$title\n"
  close $file
  report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 1 >> $report
}

set file [open $report w]
puts $file "slow corner, 5% ocv, placed, estimated wires"
close $file
report_tns >> $report
report_wns >> $report

proc registers_of {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set stage1 [registers_of {stage1_q\[\d+}]
set stage2 [registers_of {stage2_q\[\d+}]
set deskew [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set tiles [get_cells -hierarchical -filter "ref_name == xtc_tile"]

paths "worst paths" -group_path_count 10
paths "pass-through, first segment" -from [get_ports tx_in_*] -to $stage1 -group_path_count 3
paths "pass-through, second segment" -from $stage1 -to $stage2 -group_path_count 3
paths "pass-through, third segment" -from $stage2 -to [get_ports tx_out_*] -group_path_count 3
paths "feeders to neighbour tiles" -to [get_pins -of_objects $tiles -filter "name =~ lo_data* || name =~ hi_data*"] -group_path_count 3
paths "feeders to own tiles" -to [get_pins -of_objects $tiles -filter "name =~ own_*"] -group_path_count 3
paths "deskew read" -from $deskew -group_path_count 3
paths "symbol outputs" -to [get_ports sym_out_*] -group_path_count 3
paths "core reset" -from [get_ports rst_n] -group_path_count 3
paths "register port to core" -from [get_clocks s_axi_aclk] -to [get_clocks clk] -group_path_count 3
paths "core to register port" -from [get_clocks clk] -to [get_clocks s_axi_aclk] -group_path_count 3
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# cell figures and channel occupancy
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach blockage [$block getBlockages] {
  lappend channels [$blockage getBBox]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * double([$box getDY])}]
}
set cells 0
set flops 0
set area 0.0
set in_channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  set pass_through [regexp {stage[12]_q\\?\[} [$inst getName]]
  # the spare cells' tie nets are held too, and are no pass-through
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
      set pass_through 1
    }
  }
  if {$pass_through} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax]
        && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      incr in_channels
    }
  }
}
set figures [format "cells %d, flops %d, cell area %.1f um2, %.1f%% of the rows, %d other cells in the channels" \
  $cells $flops [expr {$area / $dbu / $dbu}] [expr {100 * $area / $row_area}] $in_channels]
puts $figures
set file [open $report a]
puts $file "\n$figures"
close $file
