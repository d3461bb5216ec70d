add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins

# The rails are doubled on M2, as in the tile. A rail's V1 array then lies
# inside a continuous M2 rail, and a signal V1 on the next M2 track meets the
# 27 nm corner rule of a capped cut instead of the 30 nm of a bare landing.
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# An M6 landing may be at most 0.64 um tall, so the M8 straps are 0.6 um wide
# and twice as many, which keeps the cut count and shortens the M5 runs. The
# offset keeps a strap of each net clear of the north and west channels,
# where a repair strap would break M8 spacing.
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 1.9 -pitch 5.0 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# M5 reaches M8 through via stacks at the strap crossings only, so M6 is taken
# under the M8 straps and stays open for the pass-through between them. The
# V6 and V8 arrays need these cut pitches for their spacing rules, and eight
# rows keep each landing under the M6 width limit.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles through their M5 straps
define_pdn_grid -name tiles -macro -cells xtc_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# Memories through M5 straps. The worst drop of the 1.0 layout lay on the
# deskew SRAMs, about 7 mV above the cells around them, so their straps are
# at half the core's pitch. That doubles the M4 to M5 cuts on each SRAM pin
# and the stacks up to M8.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen
check_supplies -floorplanning
