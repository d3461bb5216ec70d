include = "signoff/xtc_tile.limits.toml"
design = "designs/xtc_tile.json"
patience = 2

[files]
synth = "build/xtc_tile/synth.v"
def = "build/xtc_tile/final.def"
gds = "build/xtc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# port budgets of the tile, derived from the top's in the constraints
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["own_*", "lo_data*", "hi_data*"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "pilot_ref*", "cfg_*", "coef_in_*", "coef_snap"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["coef_out_*"]
modes = ["func"]
output_ns = [0.0, 0.376]
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.535]
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.556]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.603]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the tile's own pins (read-back, reset against loads) are seen only by a
# bench of the tile itself
[[extra_bench]]
top = "xtc_tile_tb"
files = ["tb/xtc_tb_pkg.sv", "tb/xtc_tile_tb.sv"]
plusargs = ["+test=lms", "+test=readback", "+test=reset"]

[power]
workload = "test=workload"
# the traffic window that the workload run prints
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# The logic's power bar at this grade is 90% of release 2.0's 91.506 mW in
# the traffic window (runs/power-2.0.rst), 82.355 mW. It is shared between
# the levels: eight tiles at 7.50 mW and the top's own cells at 22.35 mW
# together stay within it.
[[goal]]
figure = "power_mw"
max = 7.50
