include = ["signoff/adair_xtc_1200.limits.toml", "signoff/adair_xtc.sources.toml"]
design = "designs/adair_xtc_eco2_1200.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
tile_views = "build/xtc_tile"

[files]
synth = "build/adair_xtc_eco2/synth.v"
def = "build/adair_xtc_eco2/eco.def"
gds = "build/adair_xtc_eco2/views/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adair_xtc.func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adair_xtc.shift.sdc"]

[[macro]]
name = "xtc_tile"
lef = "$tile_views/xtc_tile.lef"
gds = "build/xtc_tile/final.gds"
lib = { slow = "$tile_views/xtc_tile_ss.lib", typical = "$tile_views/xtc_tile_tt.lib", fast = "$tile_views/xtc_tile_ff.lib" }
# the tile's own run at this grade, whose power each copy counts
report = "build/signoff/xtc_tile_1200/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the ECO adds the used spare flop to chain 64"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register port ignores address bits 1:0, as the interface states: every register is a 32-bit word"

[power]
workload = "test=workload"
# the supply bumps are in signoff/adair_xtc.sources.toml, which both grades
# include

# The ECO is metal-only: every cell of the 2.0 top keeps its master, place
# and orientation, fill and spares included, and only the wires and vias of
# the changed nets are new, on M1 to M7. The supply layers above stay as
# they are. 25 nets are routed again: the 11 new nets, the 11 release 2.0
# nets that gained or lost a pin and the three tie nets of the group.
[frozen]
start = "build/adair_xtc/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
