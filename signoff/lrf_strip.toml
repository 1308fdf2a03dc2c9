include = "signoff/lrf_strip.limits.toml"
design = "designs/lrf_strip.json"

[files]
synth = "build/lrf_strip/synth.v"
def = "build/lrf_strip/final.def"
gds = "build/lrf_strip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrf_strip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrf_strip.shift.sdc"]

[[macro]]
name = "lrf_tile"
lef = "build/lrf_tile/lrf_tile.lef"
gds = "build/lrf_tile/final.gds"
lib = { slow = "build/lrf_tile/lrf_tile_SS.lib", typical = "build/lrf_tile/lrf_tile_TT.lib", fast = "build/lrf_tile/lrf_tile_FF.lib" }

# the specification's budgets in both modes, with drivers and loads
[[timing.port]]
name = ["bond_*"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["flit_*"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7144]
output_ns = [0.0, 0.2044]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.27]
output_ns = [0.0, 4.76]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its domain's two-stage synchronizer, in the strip and in each tile"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronizers pass the resets straight through, and the tester drives them in step with the shift clocks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's own chains 8 and 9 are stitched by location after global placement"

[power]
workload = "test=virus"
