include = ["signoff/adair_xtc.limits.toml", "signoff/adair_xtc.sources.toml", "signoff/adair_xtc.faults.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

[vars]
tile_views = "build/xtc_tile"

[files]
synth = "build/adair_xtc/synth.v"
def = "build/adair_xtc/final.def"
gds = "build/adair_xtc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adair_xtc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adair_xtc.shift.sdc"]

[[macro]]
name = "xtc_tile"
lef = "$tile_views/xtc_tile.lef"
gds = "build/xtc_tile/final.gds"
lib = { slow = "$tile_views/xtc_tile_ss.lib", typical = "$tile_views/xtc_tile_tt.lib", fast = "$tile_views/xtc_tile_ff.lib" }
# the tile's own run at this grade, whose power each copy counts
report = "build/signoff/xtc_tile/report.json"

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
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register port ignores address bits 1:0, as the interface states: every register is a 32-bit word"

[power]
workload = "test=workload"
# the traffic window that the workload run prints
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# the supply bumps are in signoff/adair_xtc.sources.toml, which both grades
# include

# The top's share of the logic's power bar, which the tile's goal at this
# grade completes: 8 x 7.50 + 22.35 mW is within 82.355 mW, 90% of release
# 2.0's logic in the traffic window (runs/power-2.0.rst).
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 22.35
