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
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile_*.rst_n", "u_tile_*.ring_rst_n"]
modes = ["func"]
reason = "each tile takes the raw resets into its own synchronizers, which the tile's sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_tile_*.scan_out"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan chain 7 changes from clk to ring_clk between tiles through the lockup latch at each tile's scan output, and carries data only in shift, where both clocks come from one source"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data across the clock change in chain 9 and at each scan output"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's own chains 8 and 9 are stitched by location after global placement"

[power]
workload = "test=virus"
# bump feed points on the M9 straps under each 20 um pad, made by scripts/bump_points.py from the strip's placed DEF
sources.VDD = [
  ["M9", 27.083, 4.280],
  ["M9", 27.083, 8.606],
  ["M9", 27.083, 12.933],
  ["M9", 27.083, 17.259],
  ["M9", 27.083, 21.585],
  ["M9", 30.250, 4.280],
  ["M9", 30.250, 8.606],
  ["M9", 30.250, 12.933],
  ["M9", 30.250, 17.259],
  ["M9", 30.250, 21.585],
  ["M9", 33.417, 4.280],
  ["M9", 33.417, 8.606],
  ["M9", 33.417, 12.933],
  ["M9", 33.417, 17.259],
  ["M9", 33.417, 21.585],
  ["M9", 77.083, 51.585],
  ["M9", 77.083, 56.259],
  ["M9", 77.083, 60.933],
  ["M9", 77.083, 65.606],
  ["M9", 77.083, 70.280],
  ["M9", 80.250, 51.585],
  ["M9", 80.250, 56.259],
  ["M9", 80.250, 60.933],
  ["M9", 80.250, 65.606],
  ["M9", 80.250, 70.280],
  ["M9", 83.417, 51.585],
  ["M9", 83.417, 56.259],
  ["M9", 83.417, 60.933],
  ["M9", 83.417, 65.606],
  ["M9", 83.417, 70.280],
  ["M9", 127.083, 4.280],
  ["M9", 127.083, 8.606],
  ["M9", 127.083, 12.933],
  ["M9", 127.083, 17.259],
  ["M9", 127.083, 21.585],
  ["M9", 130.250, 4.280],
  ["M9", 130.250, 8.606],
  ["M9", 130.250, 12.933],
  ["M9", 130.250, 17.259],
  ["M9", 130.250, 21.585],
  ["M9", 133.417, 4.280],
  ["M9", 133.417, 8.606],
  ["M9", 133.417, 12.933],
  ["M9", 133.417, 17.259],
  ["M9", 133.417, 21.585],
  ["M9", 177.083, 51.585],
  ["M9", 177.083, 56.259],
  ["M9", 177.083, 60.933],
  ["M9", 177.083, 65.606],
  ["M9", 177.083, 70.280],
  ["M9", 180.250, 51.585],
  ["M9", 180.250, 56.259],
  ["M9", 180.250, 60.933],
  ["M9", 180.250, 65.606],
  ["M9", 180.250, 70.280],
  ["M9", 183.417, 51.585],
  ["M9", 183.417, 56.259],
  ["M9", 183.417, 60.933],
  ["M9", 183.417, 65.606],
  ["M9", 183.417, 70.280],
  ["M9", 227.083, 4.280],
  ["M9", 227.083, 8.606],
  ["M9", 227.083, 12.933],
  ["M9", 227.083, 17.259],
  ["M9", 227.083, 21.585],
  ["M9", 230.250, 4.280],
  ["M9", 230.250, 8.606],
  ["M9", 230.250, 12.933],
  ["M9", 230.250, 17.259],
  ["M9", 230.250, 21.585],
  ["M9", 233.417, 4.280],
  ["M9", 233.417, 8.606],
  ["M9", 233.417, 12.933],
  ["M9", 233.417, 17.259],
  ["M9", 233.417, 21.585],
  ["M9", 277.083, 51.585],
  ["M9", 277.083, 56.259],
  ["M9", 277.083, 60.933],
  ["M9", 277.083, 65.606],
  ["M9", 277.083, 70.280],
  ["M9", 280.250, 51.585],
  ["M9", 280.250, 56.259],
  ["M9", 280.250, 60.933],
  ["M9", 280.250, 65.606],
  ["M9", 280.250, 70.280],
  ["M9", 283.417, 51.585],
  ["M9", 283.417, 56.259],
  ["M9", 283.417, 60.933],
  ["M9", 283.417, 65.606],
  ["M9", 283.417, 70.280],
  ["M9", 327.083, 4.280],
  ["M9", 327.083, 8.606],
  ["M9", 327.083, 12.933],
  ["M9", 327.083, 17.259],
  ["M9", 327.083, 21.585],
  ["M9", 330.250, 4.280],
  ["M9", 330.250, 8.606],
  ["M9", 330.250, 12.933],
  ["M9", 330.250, 17.259],
  ["M9", 330.250, 21.585],
  ["M9", 333.417, 4.280],
  ["M9", 333.417, 8.606],
  ["M9", 333.417, 12.933],
  ["M9", 333.417, 17.259],
  ["M9", 333.417, 21.585],
  ["M9", 377.083, 51.585],
  ["M9", 377.083, 56.259],
  ["M9", 377.083, 60.933],
  ["M9", 377.083, 65.606],
  ["M9", 377.083, 70.280],
  ["M9", 380.250, 51.585],
  ["M9", 380.250, 56.259],
  ["M9", 380.250, 60.933],
  ["M9", 380.250, 65.606],
  ["M9", 380.250, 70.280],
  ["M9", 383.417, 51.585],
  ["M9", 383.417, 56.259],
  ["M9", 383.417, 60.933],
  ["M9", 383.417, 65.606],
  ["M9", 383.417, 70.280],
  ["M9", 427.083, 4.280],
  ["M9", 427.083, 8.606],
  ["M9", 427.083, 12.933],
  ["M9", 427.083, 17.259],
  ["M9", 427.083, 21.585],
  ["M9", 430.250, 4.280],
  ["M9", 430.250, 8.606],
  ["M9", 430.250, 12.933],
  ["M9", 430.250, 17.259],
  ["M9", 430.250, 21.585],
  ["M9", 433.417, 4.280],
  ["M9", 433.417, 8.606],
  ["M9", 433.417, 12.933],
  ["M9", 433.417, 17.259],
  ["M9", 433.417, 21.585],
  ["M9", 477.083, 51.585],
  ["M9", 477.083, 56.259],
  ["M9", 477.083, 60.933],
  ["M9", 477.083, 65.606],
  ["M9", 477.083, 70.280],
  ["M9", 480.250, 51.585],
  ["M9", 480.250, 56.259],
  ["M9", 480.250, 60.933],
  ["M9", 480.250, 65.606],
  ["M9", 480.250, 70.280],
  ["M9", 483.417, 51.585],
  ["M9", 483.417, 56.259],
  ["M9", 483.417, 60.933],
  ["M9", 483.417, 65.606],
  ["M9", 483.417, 70.280],
  ["M9", 527.083, 4.280],
  ["M9", 527.083, 8.606],
  ["M9", 527.083, 12.933],
  ["M9", 527.083, 17.259],
  ["M9", 527.083, 21.585],
  ["M9", 530.250, 4.280],
  ["M9", 530.250, 8.606],
  ["M9", 530.250, 12.933],
  ["M9", 530.250, 17.259],
  ["M9", 530.250, 21.585],
  ["M9", 533.417, 4.280],
  ["M9", 533.417, 8.606],
  ["M9", 533.417, 12.933],
  ["M9", 533.417, 17.259],
  ["M9", 533.417, 21.585],
  ["M9", 577.083, 51.585],
  ["M9", 577.083, 56.259],
  ["M9", 577.083, 60.933],
  ["M9", 577.083, 65.606],
  ["M9", 577.083, 70.280],
  ["M9", 580.250, 51.585],
  ["M9", 580.250, 56.259],
  ["M9", 580.250, 60.933],
  ["M9", 580.250, 65.606],
  ["M9", 580.250, 70.280],
  ["M9", 583.417, 51.585],
  ["M9", 583.417, 56.259],
  ["M9", 583.417, 60.933],
  ["M9", 583.417, 65.606],
  ["M9", 583.417, 70.280],
  ["M9", 627.083, 4.280],
  ["M9", 627.083, 8.606],
  ["M9", 627.083, 12.933],
  ["M9", 627.083, 17.259],
  ["M9", 627.083, 21.585],
  ["M9", 630.250, 4.280],
  ["M9", 630.250, 8.606],
  ["M9", 630.250, 12.933],
  ["M9", 630.250, 17.259],
  ["M9", 630.250, 21.585],
  ["M9", 633.417, 4.280],
  ["M9", 633.417, 8.606],
  ["M9", 633.417, 12.933],
  ["M9", 633.417, 17.259],
  ["M9", 633.417, 21.585],
  ["M9", 677.083, 51.585],
  ["M9", 677.083, 56.259],
  ["M9", 677.083, 60.933],
  ["M9", 677.083, 65.606],
  ["M9", 677.083, 70.280],
  ["M9", 680.250, 51.585],
  ["M9", 680.250, 56.259],
  ["M9", 680.250, 60.933],
  ["M9", 680.250, 65.606],
  ["M9", 680.250, 70.280],
  ["M9", 683.417, 51.585],
  ["M9", 683.417, 56.259],
  ["M9", 683.417, 60.933],
  ["M9", 683.417, 65.606],
  ["M9", 683.417, 70.280],
  ["M9", 727.083, 4.280],
  ["M9", 727.083, 8.606],
  ["M9", 727.083, 12.933],
  ["M9", 727.083, 17.259],
  ["M9", 727.083, 21.585],
  ["M9", 730.250, 4.280],
  ["M9", 730.250, 8.606],
  ["M9", 730.250, 12.933],
  ["M9", 730.250, 17.259],
  ["M9", 730.250, 21.585],
  ["M9", 733.417, 4.280],
  ["M9", 733.417, 8.606],
  ["M9", 733.417, 12.933],
  ["M9", 733.417, 17.259],
  ["M9", 733.417, 21.585],
  ["M9", 777.083, 51.585],
  ["M9", 777.083, 56.259],
  ["M9", 777.083, 60.933],
  ["M9", 777.083, 65.606],
  ["M9", 777.083, 70.280],
  ["M9", 780.250, 51.585],
  ["M9", 780.250, 56.259],
  ["M9", 780.250, 60.933],
  ["M9", 780.250, 65.606],
  ["M9", 780.250, 70.280],
  ["M9", 783.417, 51.585],
  ["M9", 783.417, 56.259],
  ["M9", 783.417, 60.933],
  ["M9", 783.417, 65.606],
  ["M9", 783.417, 70.280],
  ["M9", 827.083, 4.280],
  ["M9", 827.083, 8.606],
  ["M9", 827.083, 12.933],
  ["M9", 827.083, 17.259],
  ["M9", 827.083, 21.585],
  ["M9", 830.250, 4.280],
  ["M9", 830.250, 8.606],
  ["M9", 830.250, 12.933],
  ["M9", 830.250, 17.259],
  ["M9", 830.250, 21.585],
  ["M9", 833.417, 4.280],
  ["M9", 833.417, 8.606],
  ["M9", 833.417, 12.933],
  ["M9", 833.417, 17.259],
  ["M9", 833.417, 21.585],
  ["M9", 877.083, 51.585],
  ["M9", 877.083, 56.259],
  ["M9", 877.083, 60.933],
  ["M9", 877.083, 65.606],
  ["M9", 877.083, 70.280],
  ["M9", 880.250, 51.585],
  ["M9", 880.250, 56.259],
  ["M9", 880.250, 60.933],
  ["M9", 880.250, 65.606],
  ["M9", 880.250, 70.280],
  ["M9", 883.417, 51.585],
  ["M9", 883.417, 56.259],
  ["M9", 883.417, 60.933],
  ["M9", 883.417, 65.606],
  ["M9", 883.417, 70.280],
  ["M9", 927.083, 4.280],
  ["M9", 927.083, 8.606],
  ["M9", 927.083, 12.933],
  ["M9", 927.083, 17.259],
  ["M9", 927.083, 21.585],
  ["M9", 930.250, 4.280],
  ["M9", 930.250, 8.606],
  ["M9", 930.250, 12.933],
  ["M9", 930.250, 17.259],
  ["M9", 930.250, 21.585],
  ["M9", 933.417, 4.280],
  ["M9", 933.417, 8.606],
  ["M9", 933.417, 12.933],
  ["M9", 933.417, 17.259],
  ["M9", 933.417, 21.585],
  ["M9", 977.083, 51.585],
  ["M9", 977.083, 56.259],
  ["M9", 977.083, 60.933],
  ["M9", 977.083, 65.606],
  ["M9", 977.083, 70.280],
  ["M9", 980.250, 51.585],
  ["M9", 980.250, 56.259],
  ["M9", 980.250, 60.933],
  ["M9", 980.250, 65.606],
  ["M9", 980.250, 70.280],
  ["M9", 983.417, 51.585],
  ["M9", 983.417, 56.259],
  ["M9", 983.417, 60.933],
  ["M9", 983.417, 65.606],
  ["M9", 983.417, 70.280],
  ["M9", 1027.083, 4.280],
  ["M9", 1027.083, 8.606],
  ["M9", 1027.083, 12.933],
  ["M9", 1027.083, 17.259],
  ["M9", 1027.083, 21.585],
  ["M9", 1030.250, 4.280],
  ["M9", 1030.250, 8.606],
  ["M9", 1030.250, 12.933],
  ["M9", 1030.250, 17.259],
  ["M9", 1030.250, 21.585],
  ["M9", 1033.417, 4.280],
  ["M9", 1033.417, 8.606],
  ["M9", 1033.417, 12.933],
  ["M9", 1033.417, 17.259],
  ["M9", 1033.417, 21.585],
  ["M9", 1077.083, 51.585],
  ["M9", 1077.083, 56.259],
  ["M9", 1077.083, 60.933],
  ["M9", 1077.083, 65.606],
  ["M9", 1077.083, 70.280],
  ["M9", 1080.250, 51.585],
  ["M9", 1080.250, 56.259],
  ["M9", 1080.250, 60.933],
  ["M9", 1080.250, 65.606],
  ["M9", 1080.250, 70.280],
  ["M9", 1083.417, 51.585],
  ["M9", 1083.417, 56.259],
  ["M9", 1083.417, 60.933],
  ["M9", 1083.417, 65.606],
  ["M9", 1083.417, 70.280],
  ["M9", 1127.083, 4.280],
  ["M9", 1127.083, 8.606],
  ["M9", 1127.083, 12.933],
  ["M9", 1127.083, 17.259],
  ["M9", 1127.083, 21.585],
  ["M9", 1130.250, 4.280],
  ["M9", 1130.250, 8.606],
  ["M9", 1130.250, 12.933],
  ["M9", 1130.250, 17.259],
  ["M9", 1130.250, 21.585],
  ["M9", 1133.417, 4.280],
  ["M9", 1133.417, 8.606],
  ["M9", 1133.417, 12.933],
  ["M9", 1133.417, 17.259],
  ["M9", 1133.417, 21.585],
  ["M9", 1177.083, 51.585],
  ["M9", 1177.083, 56.259],
  ["M9", 1177.083, 60.933],
  ["M9", 1177.083, 65.606],
  ["M9", 1177.083, 70.280],
  ["M9", 1180.250, 51.585],
  ["M9", 1180.250, 56.259],
  ["M9", 1180.250, 60.933],
  ["M9", 1180.250, 65.606],
  ["M9", 1180.250, 70.280],
  ["M9", 1183.417, 51.585],
  ["M9", 1183.417, 56.259],
  ["M9", 1183.417, 60.933],
  ["M9", 1183.417, 65.606],
  ["M9", 1183.417, 70.280],
  ["M9", 1227.083, 4.280],
  ["M9", 1227.083, 8.606],
  ["M9", 1227.083, 12.933],
  ["M9", 1227.083, 17.259],
  ["M9", 1227.083, 21.585],
  ["M9", 1230.250, 4.280],
  ["M9", 1230.250, 8.606],
  ["M9", 1230.250, 12.933],
  ["M9", 1230.250, 17.259],
  ["M9", 1230.250, 21.585],
  ["M9", 1233.417, 4.280],
  ["M9", 1233.417, 8.606],
  ["M9", 1233.417, 12.933],
  ["M9", 1233.417, 17.259],
  ["M9", 1233.417, 21.585],
  ["M9", 1277.083, 51.585],
  ["M9", 1277.083, 56.259],
  ["M9", 1277.083, 60.933],
  ["M9", 1277.083, 65.606],
  ["M9", 1277.083, 70.280],
  ["M9", 1280.250, 51.585],
  ["M9", 1280.250, 56.259],
  ["M9", 1280.250, 60.933],
  ["M9", 1280.250, 65.606],
  ["M9", 1280.250, 70.280],
  ["M9", 1283.417, 51.585],
  ["M9", 1283.417, 56.259],
  ["M9", 1283.417, 60.933],
  ["M9", 1283.417, 65.606],
  ["M9", 1283.417, 70.280],
  ["M9", 1327.083, 4.280],
  ["M9", 1327.083, 8.606],
  ["M9", 1327.083, 12.933],
  ["M9", 1327.083, 17.259],
  ["M9", 1327.083, 21.585],
  ["M9", 1330.250, 4.280],
  ["M9", 1330.250, 8.606],
  ["M9", 1330.250, 12.933],
  ["M9", 1330.250, 17.259],
  ["M9", 1330.250, 21.585],
  ["M9", 1333.417, 4.280],
  ["M9", 1333.417, 8.606],
  ["M9", 1333.417, 12.933],
  ["M9", 1333.417, 17.259],
  ["M9", 1333.417, 21.585],
  ["M9", 1377.083, 51.585],
  ["M9", 1377.083, 56.259],
  ["M9", 1377.083, 60.933],
  ["M9", 1377.083, 65.606],
  ["M9", 1377.083, 70.280],
  ["M9", 1380.250, 51.585],
  ["M9", 1380.250, 56.259],
  ["M9", 1380.250, 60.933],
  ["M9", 1380.250, 65.606],
  ["M9", 1380.250, 70.280],
  ["M9", 1383.417, 51.585],
  ["M9", 1383.417, 56.259],
  ["M9", 1383.417, 60.933],
  ["M9", 1383.417, 65.606],
  ["M9", 1383.417, 70.280],
  ["M9", 1427.083, 4.280],
  ["M9", 1427.083, 8.606],
  ["M9", 1427.083, 12.933],
  ["M9", 1427.083, 17.259],
  ["M9", 1427.083, 21.585],
  ["M9", 1430.250, 4.280],
  ["M9", 1430.250, 8.606],
  ["M9", 1430.250, 12.933],
  ["M9", 1430.250, 17.259],
  ["M9", 1430.250, 21.585],
  ["M9", 1433.417, 4.280],
  ["M9", 1433.417, 8.606],
  ["M9", 1433.417, 12.933],
  ["M9", 1433.417, 17.259],
  ["M9", 1433.417, 21.585],
  ["M9", 1477.083, 51.585],
  ["M9", 1477.083, 56.259],
  ["M9", 1477.083, 60.933],
  ["M9", 1477.083, 65.606],
  ["M9", 1477.083, 70.280],
  ["M9", 1480.250, 51.585],
  ["M9", 1480.250, 56.259],
  ["M9", 1480.250, 60.933],
  ["M9", 1480.250, 65.606],
  ["M9", 1480.250, 70.280],
  ["M9", 1483.417, 51.585],
  ["M9", 1483.417, 56.259],
  ["M9", 1483.417, 60.933],
  ["M9", 1483.417, 65.606],
  ["M9", 1483.417, 70.280],
  ["M9", 1527.083, 4.280],
  ["M9", 1527.083, 8.606],
  ["M9", 1527.083, 12.933],
  ["M9", 1527.083, 17.259],
  ["M9", 1527.083, 21.585],
  ["M9", 1530.250, 4.280],
  ["M9", 1530.250, 8.606],
  ["M9", 1530.250, 12.933],
  ["M9", 1530.250, 17.259],
  ["M9", 1530.250, 21.585],
  ["M9", 1533.417, 4.280],
  ["M9", 1533.417, 8.606],
  ["M9", 1533.417, 12.933],
  ["M9", 1533.417, 17.259],
  ["M9", 1533.417, 21.585],
  ["M9", 1577.083, 51.585],
  ["M9", 1577.083, 56.259],
  ["M9", 1577.083, 60.933],
  ["M9", 1577.083, 65.606],
  ["M9", 1577.083, 70.280],
  ["M9", 1580.250, 51.585],
  ["M9", 1580.250, 56.259],
  ["M9", 1580.250, 60.933],
  ["M9", 1580.250, 65.606],
  ["M9", 1580.250, 70.280],
  ["M9", 1583.417, 51.585],
  ["M9", 1583.417, 56.259],
  ["M9", 1583.417, 60.933],
  ["M9", 1583.417, 65.606],
  ["M9", 1583.417, 70.280],
  ["M9", 1627.083, 4.280],
  ["M9", 1627.083, 8.606],
  ["M9", 1627.083, 12.933],
  ["M9", 1627.083, 17.259],
  ["M9", 1627.083, 21.585],
  ["M9", 1630.250, 4.280],
  ["M9", 1630.250, 8.606],
  ["M9", 1630.250, 12.933],
  ["M9", 1630.250, 17.259],
  ["M9", 1630.250, 21.585],
  ["M9", 1633.417, 4.280],
  ["M9", 1633.417, 8.606],
  ["M9", 1633.417, 12.933],
  ["M9", 1633.417, 17.259],
  ["M9", 1633.417, 21.585],
  ["M9", 1677.083, 51.585],
  ["M9", 1677.083, 56.259],
  ["M9", 1677.083, 60.933],
  ["M9", 1677.083, 65.606],
  ["M9", 1677.083, 70.280],
  ["M9", 1680.250, 51.585],
  ["M9", 1680.250, 56.259],
  ["M9", 1680.250, 60.933],
  ["M9", 1680.250, 65.606],
  ["M9", 1680.250, 70.280],
  ["M9", 1683.417, 51.585],
  ["M9", 1683.417, 56.259],
  ["M9", 1683.417, 60.933],
  ["M9", 1683.417, 65.606],
  ["M9", 1683.417, 70.280],
  ["M9", 1727.083, 4.280],
  ["M9", 1727.083, 8.606],
  ["M9", 1727.083, 12.933],
  ["M9", 1727.083, 17.259],
  ["M9", 1727.083, 21.585],
  ["M9", 1730.250, 4.280],
  ["M9", 1730.250, 8.606],
  ["M9", 1730.250, 12.933],
  ["M9", 1730.250, 17.259],
  ["M9", 1730.250, 21.585],
  ["M9", 1733.417, 4.280],
  ["M9", 1733.417, 8.606],
  ["M9", 1733.417, 12.933],
  ["M9", 1733.417, 17.259],
  ["M9", 1733.417, 21.585],
  ["M9", 1777.083, 51.585],
  ["M9", 1777.083, 56.259],
  ["M9", 1777.083, 60.933],
  ["M9", 1777.083, 65.606],
  ["M9", 1777.083, 70.280],
  ["M9", 1780.250, 51.585],
  ["M9", 1780.250, 56.259],
  ["M9", 1780.250, 60.933],
  ["M9", 1780.250, 65.606],
  ["M9", 1780.250, 70.280],
  ["M9", 1783.417, 51.585],
  ["M9", 1783.417, 56.259],
  ["M9", 1783.417, 60.933],
  ["M9", 1783.417, 65.606],
  ["M9", 1783.417, 70.280],
  ["M9", 1827.083, 4.280],
  ["M9", 1827.083, 8.606],
  ["M9", 1827.083, 12.933],
  ["M9", 1827.083, 17.259],
  ["M9", 1827.083, 21.585],
  ["M9", 1830.250, 4.280],
  ["M9", 1830.250, 8.606],
  ["M9", 1830.250, 12.933],
  ["M9", 1830.250, 17.259],
  ["M9", 1830.250, 21.585],
  ["M9", 1833.417, 4.280],
  ["M9", 1833.417, 8.606],
  ["M9", 1833.417, 12.933],
  ["M9", 1833.417, 17.259],
  ["M9", 1833.417, 21.585],
  ["M9", 1877.083, 51.585],
  ["M9", 1877.083, 56.259],
  ["M9", 1877.083, 60.933],
  ["M9", 1877.083, 65.606],
  ["M9", 1877.083, 70.280],
  ["M9", 1880.250, 51.585],
  ["M9", 1880.250, 56.259],
  ["M9", 1880.250, 60.933],
  ["M9", 1880.250, 65.606],
  ["M9", 1880.250, 70.280],
  ["M9", 1883.417, 51.585],
  ["M9", 1883.417, 56.259],
  ["M9", 1883.417, 60.933],
  ["M9", 1883.417, 65.606],
  ["M9", 1883.417, 70.280],
  ["M9", 1927.083, 4.280],
  ["M9", 1927.083, 8.606],
  ["M9", 1927.083, 12.933],
  ["M9", 1927.083, 17.259],
  ["M9", 1927.083, 21.585],
  ["M9", 1930.250, 4.280],
  ["M9", 1930.250, 8.606],
  ["M9", 1930.250, 12.933],
  ["M9", 1930.250, 17.259],
  ["M9", 1930.250, 21.585],
  ["M9", 1933.417, 4.280],
  ["M9", 1933.417, 8.606],
  ["M9", 1933.417, 12.933],
  ["M9", 1933.417, 17.259],
  ["M9", 1933.417, 21.585],
]
sources.VSS = [
  ["M9", 16.583, 51.585],
  ["M9", 16.583, 55.459],
  ["M9", 16.583, 59.332],
  ["M9", 16.583, 63.206],
  ["M9", 16.583, 67.080],
  ["M9", 19.750, 51.585],
  ["M9", 19.750, 55.459],
  ["M9", 19.750, 59.332],
  ["M9", 19.750, 63.206],
  ["M9", 19.750, 67.080],
  ["M9", 22.917, 51.585],
  ["M9", 22.917, 55.459],
  ["M9", 22.917, 59.332],
  ["M9", 22.917, 63.206],
  ["M9", 22.917, 67.080],
  ["M9", 66.583, 1.585],
  ["M9", 66.583, 6.585],
  ["M9", 66.583, 11.585],
  ["M9", 66.583, 16.585],
  ["M9", 66.583, 21.585],
  ["M9", 69.750, 1.585],
  ["M9", 69.750, 6.585],
  ["M9", 69.750, 11.585],
  ["M9", 69.750, 16.585],
  ["M9", 69.750, 21.585],
  ["M9", 72.917, 1.585],
  ["M9", 72.917, 6.585],
  ["M9", 72.917, 11.585],
  ["M9", 72.917, 16.585],
  ["M9", 72.917, 21.585],
  ["M9", 116.583, 51.585],
  ["M9", 116.583, 55.459],
  ["M9", 116.583, 59.332],
  ["M9", 116.583, 63.206],
  ["M9", 116.583, 67.080],
  ["M9", 119.750, 51.585],
  ["M9", 119.750, 55.459],
  ["M9", 119.750, 59.332],
  ["M9", 119.750, 63.206],
  ["M9", 119.750, 67.080],
  ["M9", 122.917, 51.585],
  ["M9", 122.917, 55.459],
  ["M9", 122.917, 59.332],
  ["M9", 122.917, 63.206],
  ["M9", 122.917, 67.080],
  ["M9", 166.583, 1.585],
  ["M9", 166.583, 6.585],
  ["M9", 166.583, 11.585],
  ["M9", 166.583, 16.585],
  ["M9", 166.583, 21.585],
  ["M9", 169.750, 1.585],
  ["M9", 169.750, 6.585],
  ["M9", 169.750, 11.585],
  ["M9", 169.750, 16.585],
  ["M9", 169.750, 21.585],
  ["M9", 172.917, 1.585],
  ["M9", 172.917, 6.585],
  ["M9", 172.917, 11.585],
  ["M9", 172.917, 16.585],
  ["M9", 172.917, 21.585],
  ["M9", 216.583, 51.585],
  ["M9", 216.583, 55.459],
  ["M9", 216.583, 59.332],
  ["M9", 216.583, 63.206],
  ["M9", 216.583, 67.080],
  ["M9", 219.750, 51.585],
  ["M9", 219.750, 55.459],
  ["M9", 219.750, 59.332],
  ["M9", 219.750, 63.206],
  ["M9", 219.750, 67.080],
  ["M9", 222.917, 51.585],
  ["M9", 222.917, 55.459],
  ["M9", 222.917, 59.332],
  ["M9", 222.917, 63.206],
  ["M9", 222.917, 67.080],
  ["M9", 266.583, 1.585],
  ["M9", 266.583, 6.585],
  ["M9", 266.583, 11.585],
  ["M9", 266.583, 16.585],
  ["M9", 266.583, 21.585],
  ["M9", 269.750, 1.585],
  ["M9", 269.750, 6.585],
  ["M9", 269.750, 11.585],
  ["M9", 269.750, 16.585],
  ["M9", 269.750, 21.585],
  ["M9", 272.917, 1.585],
  ["M9", 272.917, 6.585],
  ["M9", 272.917, 11.585],
  ["M9", 272.917, 16.585],
  ["M9", 272.917, 21.585],
  ["M9", 316.583, 51.585],
  ["M9", 316.583, 55.459],
  ["M9", 316.583, 59.332],
  ["M9", 316.583, 63.206],
  ["M9", 316.583, 67.080],
  ["M9", 319.750, 51.585],
  ["M9", 319.750, 55.459],
  ["M9", 319.750, 59.332],
  ["M9", 319.750, 63.206],
  ["M9", 319.750, 67.080],
  ["M9", 322.917, 51.585],
  ["M9", 322.917, 55.459],
  ["M9", 322.917, 59.332],
  ["M9", 322.917, 63.206],
  ["M9", 322.917, 67.080],
  ["M9", 366.583, 1.585],
  ["M9", 366.583, 6.585],
  ["M9", 366.583, 11.585],
  ["M9", 366.583, 16.585],
  ["M9", 366.583, 21.585],
  ["M9", 369.750, 1.585],
  ["M9", 369.750, 6.585],
  ["M9", 369.750, 11.585],
  ["M9", 369.750, 16.585],
  ["M9", 369.750, 21.585],
  ["M9", 372.917, 1.585],
  ["M9", 372.917, 6.585],
  ["M9", 372.917, 11.585],
  ["M9", 372.917, 16.585],
  ["M9", 372.917, 21.585],
  ["M9", 416.583, 51.585],
  ["M9", 416.583, 55.459],
  ["M9", 416.583, 59.332],
  ["M9", 416.583, 63.206],
  ["M9", 416.583, 67.080],
  ["M9", 419.750, 51.585],
  ["M9", 419.750, 55.459],
  ["M9", 419.750, 59.332],
  ["M9", 419.750, 63.206],
  ["M9", 419.750, 67.080],
  ["M9", 422.917, 51.585],
  ["M9", 422.917, 55.459],
  ["M9", 422.917, 59.332],
  ["M9", 422.917, 63.206],
  ["M9", 422.917, 67.080],
  ["M9", 466.583, 1.585],
  ["M9", 466.583, 6.585],
  ["M9", 466.583, 11.585],
  ["M9", 466.583, 16.585],
  ["M9", 466.583, 21.585],
  ["M9", 469.750, 1.585],
  ["M9", 469.750, 6.585],
  ["M9", 469.750, 11.585],
  ["M9", 469.750, 16.585],
  ["M9", 469.750, 21.585],
  ["M9", 472.917, 1.585],
  ["M9", 472.917, 6.585],
  ["M9", 472.917, 11.585],
  ["M9", 472.917, 16.585],
  ["M9", 472.917, 21.585],
  ["M9", 516.583, 51.585],
  ["M9", 516.583, 55.459],
  ["M9", 516.583, 59.332],
  ["M9", 516.583, 63.206],
  ["M9", 516.583, 67.080],
  ["M9", 519.750, 51.585],
  ["M9", 519.750, 55.459],
  ["M9", 519.750, 59.332],
  ["M9", 519.750, 63.206],
  ["M9", 519.750, 67.080],
  ["M9", 522.917, 51.585],
  ["M9", 522.917, 55.459],
  ["M9", 522.917, 59.332],
  ["M9", 522.917, 63.206],
  ["M9", 522.917, 67.080],
  ["M9", 566.583, 1.585],
  ["M9", 566.583, 6.585],
  ["M9", 566.583, 11.585],
  ["M9", 566.583, 16.585],
  ["M9", 566.583, 21.585],
  ["M9", 569.750, 1.585],
  ["M9", 569.750, 6.585],
  ["M9", 569.750, 11.585],
  ["M9", 569.750, 16.585],
  ["M9", 569.750, 21.585],
  ["M9", 572.917, 1.585],
  ["M9", 572.917, 6.585],
  ["M9", 572.917, 11.585],
  ["M9", 572.917, 16.585],
  ["M9", 572.917, 21.585],
  ["M9", 616.583, 51.585],
  ["M9", 616.583, 55.459],
  ["M9", 616.583, 59.332],
  ["M9", 616.583, 63.206],
  ["M9", 616.583, 67.080],
  ["M9", 619.750, 51.585],
  ["M9", 619.750, 55.459],
  ["M9", 619.750, 59.332],
  ["M9", 619.750, 63.206],
  ["M9", 619.750, 67.080],
  ["M9", 622.917, 51.585],
  ["M9", 622.917, 55.459],
  ["M9", 622.917, 59.332],
  ["M9", 622.917, 63.206],
  ["M9", 622.917, 67.080],
  ["M9", 666.583, 1.585],
  ["M9", 666.583, 6.585],
  ["M9", 666.583, 11.585],
  ["M9", 666.583, 16.585],
  ["M9", 666.583, 21.585],
  ["M9", 669.750, 1.585],
  ["M9", 669.750, 6.585],
  ["M9", 669.750, 11.585],
  ["M9", 669.750, 16.585],
  ["M9", 669.750, 21.585],
  ["M9", 672.917, 1.585],
  ["M9", 672.917, 6.585],
  ["M9", 672.917, 11.585],
  ["M9", 672.917, 16.585],
  ["M9", 672.917, 21.585],
  ["M9", 716.583, 51.585],
  ["M9", 716.583, 55.459],
  ["M9", 716.583, 59.332],
  ["M9", 716.583, 63.206],
  ["M9", 716.583, 67.080],
  ["M9", 719.750, 51.585],
  ["M9", 719.750, 55.459],
  ["M9", 719.750, 59.332],
  ["M9", 719.750, 63.206],
  ["M9", 719.750, 67.080],
  ["M9", 722.917, 51.585],
  ["M9", 722.917, 55.459],
  ["M9", 722.917, 59.332],
  ["M9", 722.917, 63.206],
  ["M9", 722.917, 67.080],
  ["M9", 766.583, 1.585],
  ["M9", 766.583, 6.585],
  ["M9", 766.583, 11.585],
  ["M9", 766.583, 16.585],
  ["M9", 766.583, 21.585],
  ["M9", 769.750, 1.585],
  ["M9", 769.750, 6.585],
  ["M9", 769.750, 11.585],
  ["M9", 769.750, 16.585],
  ["M9", 769.750, 21.585],
  ["M9", 772.917, 1.585],
  ["M9", 772.917, 6.585],
  ["M9", 772.917, 11.585],
  ["M9", 772.917, 16.585],
  ["M9", 772.917, 21.585],
  ["M9", 816.583, 51.585],
  ["M9", 816.583, 55.459],
  ["M9", 816.583, 59.332],
  ["M9", 816.583, 63.206],
  ["M9", 816.583, 67.080],
  ["M9", 819.750, 51.585],
  ["M9", 819.750, 55.459],
  ["M9", 819.750, 59.332],
  ["M9", 819.750, 63.206],
  ["M9", 819.750, 67.080],
  ["M9", 822.917, 51.585],
  ["M9", 822.917, 55.459],
  ["M9", 822.917, 59.332],
  ["M9", 822.917, 63.206],
  ["M9", 822.917, 67.080],
  ["M9", 866.583, 1.585],
  ["M9", 866.583, 6.585],
  ["M9", 866.583, 11.585],
  ["M9", 866.583, 16.585],
  ["M9", 866.583, 21.585],
  ["M9", 869.750, 1.585],
  ["M9", 869.750, 6.585],
  ["M9", 869.750, 11.585],
  ["M9", 869.750, 16.585],
  ["M9", 869.750, 21.585],
  ["M9", 872.917, 1.585],
  ["M9", 872.917, 6.585],
  ["M9", 872.917, 11.585],
  ["M9", 872.917, 16.585],
  ["M9", 872.917, 21.585],
  ["M9", 916.583, 51.585],
  ["M9", 916.583, 55.459],
  ["M9", 916.583, 59.332],
  ["M9", 916.583, 63.206],
  ["M9", 916.583, 67.080],
  ["M9", 919.750, 51.585],
  ["M9", 919.750, 55.459],
  ["M9", 919.750, 59.332],
  ["M9", 919.750, 63.206],
  ["M9", 919.750, 67.080],
  ["M9", 922.917, 51.585],
  ["M9", 922.917, 55.459],
  ["M9", 922.917, 59.332],
  ["M9", 922.917, 63.206],
  ["M9", 922.917, 67.080],
  ["M9", 966.583, 1.585],
  ["M9", 966.583, 6.585],
  ["M9", 966.583, 11.585],
  ["M9", 966.583, 16.585],
  ["M9", 966.583, 21.585],
  ["M9", 969.750, 1.585],
  ["M9", 969.750, 6.585],
  ["M9", 969.750, 11.585],
  ["M9", 969.750, 16.585],
  ["M9", 969.750, 21.585],
  ["M9", 972.917, 1.585],
  ["M9", 972.917, 6.585],
  ["M9", 972.917, 11.585],
  ["M9", 972.917, 16.585],
  ["M9", 972.917, 21.585],
  ["M9", 1016.583, 51.585],
  ["M9", 1016.583, 55.459],
  ["M9", 1016.583, 59.332],
  ["M9", 1016.583, 63.206],
  ["M9", 1016.583, 67.080],
  ["M9", 1019.750, 51.585],
  ["M9", 1019.750, 55.459],
  ["M9", 1019.750, 59.332],
  ["M9", 1019.750, 63.206],
  ["M9", 1019.750, 67.080],
  ["M9", 1022.917, 51.585],
  ["M9", 1022.917, 55.459],
  ["M9", 1022.917, 59.332],
  ["M9", 1022.917, 63.206],
  ["M9", 1022.917, 67.080],
  ["M9", 1066.583, 1.585],
  ["M9", 1066.583, 6.585],
  ["M9", 1066.583, 11.585],
  ["M9", 1066.583, 16.585],
  ["M9", 1066.583, 21.585],
  ["M9", 1069.750, 1.585],
  ["M9", 1069.750, 6.585],
  ["M9", 1069.750, 11.585],
  ["M9", 1069.750, 16.585],
  ["M9", 1069.750, 21.585],
  ["M9", 1072.917, 1.585],
  ["M9", 1072.917, 6.585],
  ["M9", 1072.917, 11.585],
  ["M9", 1072.917, 16.585],
  ["M9", 1072.917, 21.585],
  ["M9", 1116.583, 51.585],
  ["M9", 1116.583, 55.459],
  ["M9", 1116.583, 59.332],
  ["M9", 1116.583, 63.206],
  ["M9", 1116.583, 67.080],
  ["M9", 1119.750, 51.585],
  ["M9", 1119.750, 55.459],
  ["M9", 1119.750, 59.332],
  ["M9", 1119.750, 63.206],
  ["M9", 1119.750, 67.080],
  ["M9", 1122.917, 51.585],
  ["M9", 1122.917, 55.459],
  ["M9", 1122.917, 59.332],
  ["M9", 1122.917, 63.206],
  ["M9", 1122.917, 67.080],
  ["M9", 1166.583, 1.585],
  ["M9", 1166.583, 6.585],
  ["M9", 1166.583, 11.585],
  ["M9", 1166.583, 16.585],
  ["M9", 1166.583, 21.585],
  ["M9", 1169.750, 1.585],
  ["M9", 1169.750, 6.585],
  ["M9", 1169.750, 11.585],
  ["M9", 1169.750, 16.585],
  ["M9", 1169.750, 21.585],
  ["M9", 1172.917, 1.585],
  ["M9", 1172.917, 6.585],
  ["M9", 1172.917, 11.585],
  ["M9", 1172.917, 16.585],
  ["M9", 1172.917, 21.585],
  ["M9", 1216.583, 51.585],
  ["M9", 1216.583, 55.459],
  ["M9", 1216.583, 59.332],
  ["M9", 1216.583, 63.206],
  ["M9", 1216.583, 67.080],
  ["M9", 1219.750, 51.585],
  ["M9", 1219.750, 55.459],
  ["M9", 1219.750, 59.332],
  ["M9", 1219.750, 63.206],
  ["M9", 1219.750, 67.080],
  ["M9", 1222.917, 51.585],
  ["M9", 1222.917, 55.459],
  ["M9", 1222.917, 59.332],
  ["M9", 1222.917, 63.206],
  ["M9", 1222.917, 67.080],
  ["M9", 1266.583, 1.585],
  ["M9", 1266.583, 6.585],
  ["M9", 1266.583, 11.585],
  ["M9", 1266.583, 16.585],
  ["M9", 1266.583, 21.585],
  ["M9", 1269.750, 1.585],
  ["M9", 1269.750, 6.585],
  ["M9", 1269.750, 11.585],
  ["M9", 1269.750, 16.585],
  ["M9", 1269.750, 21.585],
  ["M9", 1272.917, 1.585],
  ["M9", 1272.917, 6.585],
  ["M9", 1272.917, 11.585],
  ["M9", 1272.917, 16.585],
  ["M9", 1272.917, 21.585],
  ["M9", 1316.583, 51.585],
  ["M9", 1316.583, 55.459],
  ["M9", 1316.583, 59.332],
  ["M9", 1316.583, 63.206],
  ["M9", 1316.583, 67.080],
  ["M9", 1319.750, 51.585],
  ["M9", 1319.750, 55.459],
  ["M9", 1319.750, 59.332],
  ["M9", 1319.750, 63.206],
  ["M9", 1319.750, 67.080],
  ["M9", 1322.917, 51.585],
  ["M9", 1322.917, 55.459],
  ["M9", 1322.917, 59.332],
  ["M9", 1322.917, 63.206],
  ["M9", 1322.917, 67.080],
  ["M9", 1366.583, 1.585],
  ["M9", 1366.583, 6.585],
  ["M9", 1366.583, 11.585],
  ["M9", 1366.583, 16.585],
  ["M9", 1366.583, 21.585],
  ["M9", 1369.750, 1.585],
  ["M9", 1369.750, 6.585],
  ["M9", 1369.750, 11.585],
  ["M9", 1369.750, 16.585],
  ["M9", 1369.750, 21.585],
  ["M9", 1372.917, 1.585],
  ["M9", 1372.917, 6.585],
  ["M9", 1372.917, 11.585],
  ["M9", 1372.917, 16.585],
  ["M9", 1372.917, 21.585],
  ["M9", 1416.583, 51.585],
  ["M9", 1416.583, 55.459],
  ["M9", 1416.583, 59.332],
  ["M9", 1416.583, 63.206],
  ["M9", 1416.583, 67.080],
  ["M9", 1419.750, 51.585],
  ["M9", 1419.750, 55.459],
  ["M9", 1419.750, 59.332],
  ["M9", 1419.750, 63.206],
  ["M9", 1419.750, 67.080],
  ["M9", 1422.917, 51.585],
  ["M9", 1422.917, 55.459],
  ["M9", 1422.917, 59.332],
  ["M9", 1422.917, 63.206],
  ["M9", 1422.917, 67.080],
  ["M9", 1466.583, 1.585],
  ["M9", 1466.583, 6.585],
  ["M9", 1466.583, 11.585],
  ["M9", 1466.583, 16.585],
  ["M9", 1466.583, 21.585],
  ["M9", 1469.750, 1.585],
  ["M9", 1469.750, 6.585],
  ["M9", 1469.750, 11.585],
  ["M9", 1469.750, 16.585],
  ["M9", 1469.750, 21.585],
  ["M9", 1472.917, 1.585],
  ["M9", 1472.917, 6.585],
  ["M9", 1472.917, 11.585],
  ["M9", 1472.917, 16.585],
  ["M9", 1472.917, 21.585],
  ["M9", 1516.583, 51.585],
  ["M9", 1516.583, 55.459],
  ["M9", 1516.583, 59.332],
  ["M9", 1516.583, 63.206],
  ["M9", 1516.583, 67.080],
  ["M9", 1519.750, 51.585],
  ["M9", 1519.750, 55.459],
  ["M9", 1519.750, 59.332],
  ["M9", 1519.750, 63.206],
  ["M9", 1519.750, 67.080],
  ["M9", 1522.917, 51.585],
  ["M9", 1522.917, 55.459],
  ["M9", 1522.917, 59.332],
  ["M9", 1522.917, 63.206],
  ["M9", 1522.917, 67.080],
  ["M9", 1566.583, 1.585],
  ["M9", 1566.583, 6.585],
  ["M9", 1566.583, 11.585],
  ["M9", 1566.583, 16.585],
  ["M9", 1566.583, 21.585],
  ["M9", 1569.750, 1.585],
  ["M9", 1569.750, 6.585],
  ["M9", 1569.750, 11.585],
  ["M9", 1569.750, 16.585],
  ["M9", 1569.750, 21.585],
  ["M9", 1572.917, 1.585],
  ["M9", 1572.917, 6.585],
  ["M9", 1572.917, 11.585],
  ["M9", 1572.917, 16.585],
  ["M9", 1572.917, 21.585],
  ["M9", 1616.583, 51.585],
  ["M9", 1616.583, 55.459],
  ["M9", 1616.583, 59.332],
  ["M9", 1616.583, 63.206],
  ["M9", 1616.583, 67.080],
  ["M9", 1619.750, 51.585],
  ["M9", 1619.750, 55.459],
  ["M9", 1619.750, 59.332],
  ["M9", 1619.750, 63.206],
  ["M9", 1619.750, 67.080],
  ["M9", 1622.917, 51.585],
  ["M9", 1622.917, 55.459],
  ["M9", 1622.917, 59.332],
  ["M9", 1622.917, 63.206],
  ["M9", 1622.917, 67.080],
  ["M9", 1666.583, 1.585],
  ["M9", 1666.583, 6.585],
  ["M9", 1666.583, 11.585],
  ["M9", 1666.583, 16.585],
  ["M9", 1666.583, 21.585],
  ["M9", 1669.750, 1.585],
  ["M9", 1669.750, 6.585],
  ["M9", 1669.750, 11.585],
  ["M9", 1669.750, 16.585],
  ["M9", 1669.750, 21.585],
  ["M9", 1672.917, 1.585],
  ["M9", 1672.917, 6.585],
  ["M9", 1672.917, 11.585],
  ["M9", 1672.917, 16.585],
  ["M9", 1672.917, 21.585],
  ["M9", 1716.583, 51.585],
  ["M9", 1716.583, 55.459],
  ["M9", 1716.583, 59.332],
  ["M9", 1716.583, 63.206],
  ["M9", 1716.583, 67.080],
  ["M9", 1719.750, 51.585],
  ["M9", 1719.750, 55.459],
  ["M9", 1719.750, 59.332],
  ["M9", 1719.750, 63.206],
  ["M9", 1719.750, 67.080],
  ["M9", 1722.917, 51.585],
  ["M9", 1722.917, 55.459],
  ["M9", 1722.917, 59.332],
  ["M9", 1722.917, 63.206],
  ["M9", 1722.917, 67.080],
  ["M9", 1766.583, 1.585],
  ["M9", 1766.583, 6.585],
  ["M9", 1766.583, 11.585],
  ["M9", 1766.583, 16.585],
  ["M9", 1766.583, 21.585],
  ["M9", 1769.750, 1.585],
  ["M9", 1769.750, 6.585],
  ["M9", 1769.750, 11.585],
  ["M9", 1769.750, 16.585],
  ["M9", 1769.750, 21.585],
  ["M9", 1772.917, 1.585],
  ["M9", 1772.917, 6.585],
  ["M9", 1772.917, 11.585],
  ["M9", 1772.917, 16.585],
  ["M9", 1772.917, 21.585],
  ["M9", 1816.583, 51.585],
  ["M9", 1816.583, 55.459],
  ["M9", 1816.583, 59.332],
  ["M9", 1816.583, 63.206],
  ["M9", 1816.583, 67.080],
  ["M9", 1819.750, 51.585],
  ["M9", 1819.750, 55.459],
  ["M9", 1819.750, 59.332],
  ["M9", 1819.750, 63.206],
  ["M9", 1819.750, 67.080],
  ["M9", 1822.917, 51.585],
  ["M9", 1822.917, 55.459],
  ["M9", 1822.917, 59.332],
  ["M9", 1822.917, 63.206],
  ["M9", 1822.917, 67.080],
  ["M9", 1866.583, 1.585],
  ["M9", 1866.583, 6.585],
  ["M9", 1866.583, 11.585],
  ["M9", 1866.583, 16.585],
  ["M9", 1866.583, 21.585],
  ["M9", 1869.750, 1.585],
  ["M9", 1869.750, 6.585],
  ["M9", 1869.750, 11.585],
  ["M9", 1869.750, 16.585],
  ["M9", 1869.750, 21.585],
  ["M9", 1872.917, 1.585],
  ["M9", 1872.917, 6.585],
  ["M9", 1872.917, 11.585],
  ["M9", 1872.917, 16.585],
  ["M9", 1872.917, 21.585],
  ["M9", 1916.583, 51.585],
  ["M9", 1916.583, 55.459],
  ["M9", 1916.583, 59.332],
  ["M9", 1916.583, 63.206],
  ["M9", 1916.583, 67.080],
  ["M9", 1919.750, 51.585],
  ["M9", 1919.750, 55.459],
  ["M9", 1919.750, 59.332],
  ["M9", 1919.750, 63.206],
  ["M9", 1919.750, 67.080],
  ["M9", 1922.917, 51.585],
  ["M9", 1922.917, 55.459],
  ["M9", 1922.917, 59.332],
  ["M9", 1922.917, 63.206],
  ["M9", 1922.917, 67.080],
]
