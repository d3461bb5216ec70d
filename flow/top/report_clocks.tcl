# clock arrivals at the registers, the SRAM clock pins and the tile clock pins
proc rise_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 1 $pin
  }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return "no clock"
  }
  return [format "%.1f" [expr {($early + $late) / 2}]]
}

set clock_report $::env(REPORT_DIR)/[file rootname [file tail $::env(OUT_DB)]]_clocks.rpt
set file [open $clock_report w]
foreach scene {ss ff} {
  foreach clock {clk s_axi_aclk} {
    puts $file [format "%s %s: mean register arrival %.1f ps" $scene $clock [mean_clock_arrival $clock $scene]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts $file [format "%s %s (%s): %s ps" $scene [get_full_name $pin] [[$inst getMaster] getName] \
          [rise_arrival $pin $scene]]
      }
    }
  }
}
close $file
with_output_to_variable text {
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene -digits 1
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
  }
}
set file [open $clock_report a]
puts $file $text
close $file
