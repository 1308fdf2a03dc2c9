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
  ["M9", 27.000, 4.280],
  ["M9", 27.000, 8.843],
  ["M9", 27.000, 13.405],
  ["M9", 27.000, 17.968],
  ["M9", 27.000, 22.530],
  ["M9", 77.000, 52.530],
  ["M9", 77.000, 56.867],
  ["M9", 77.000, 61.205],
  ["M9", 77.000, 65.542],
  ["M9", 77.000, 69.880],
  ["M9", 127.000, 4.280],
  ["M9", 127.000, 8.843],
  ["M9", 127.000, 13.405],
  ["M9", 127.000, 17.968],
  ["M9", 127.000, 22.530],
  ["M9", 177.000, 52.530],
  ["M9", 177.000, 56.867],
  ["M9", 177.000, 61.205],
  ["M9", 177.000, 65.542],
  ["M9", 177.000, 69.880],
  ["M9", 227.000, 4.280],
  ["M9", 227.000, 8.843],
  ["M9", 227.000, 13.405],
  ["M9", 227.000, 17.968],
  ["M9", 227.000, 22.530],
  ["M9", 277.000, 52.530],
  ["M9", 277.000, 56.867],
  ["M9", 277.000, 61.205],
  ["M9", 277.000, 65.542],
  ["M9", 277.000, 69.880],
  ["M9", 327.000, 4.280],
  ["M9", 327.000, 8.843],
  ["M9", 327.000, 13.405],
  ["M9", 327.000, 17.968],
  ["M9", 327.000, 22.530],
  ["M9", 377.000, 52.530],
  ["M9", 377.000, 56.867],
  ["M9", 377.000, 61.205],
  ["M9", 377.000, 65.542],
  ["M9", 377.000, 69.880],
  ["M9", 427.000, 4.280],
  ["M9", 427.000, 8.843],
  ["M9", 427.000, 13.405],
  ["M9", 427.000, 17.968],
  ["M9", 427.000, 22.530],
  ["M9", 477.000, 52.530],
  ["M9", 477.000, 56.867],
  ["M9", 477.000, 61.205],
  ["M9", 477.000, 65.542],
  ["M9", 477.000, 69.880],
  ["M9", 527.000, 4.280],
  ["M9", 527.000, 8.843],
  ["M9", 527.000, 13.405],
  ["M9", 527.000, 17.968],
  ["M9", 527.000, 22.530],
  ["M9", 577.000, 52.530],
  ["M9", 577.000, 56.867],
  ["M9", 577.000, 61.205],
  ["M9", 577.000, 65.542],
  ["M9", 577.000, 69.880],
  ["M9", 627.000, 4.280],
  ["M9", 627.000, 8.843],
  ["M9", 627.000, 13.405],
  ["M9", 627.000, 17.968],
  ["M9", 627.000, 22.530],
  ["M9", 677.000, 52.530],
  ["M9", 677.000, 56.867],
  ["M9", 677.000, 61.205],
  ["M9", 677.000, 65.542],
  ["M9", 677.000, 69.880],
  ["M9", 727.000, 4.280],
  ["M9", 727.000, 8.843],
  ["M9", 727.000, 13.405],
  ["M9", 727.000, 17.968],
  ["M9", 727.000, 22.530],
  ["M9", 777.000, 52.530],
  ["M9", 777.000, 56.867],
  ["M9", 777.000, 61.205],
  ["M9", 777.000, 65.542],
  ["M9", 777.000, 69.880],
  ["M9", 827.000, 4.280],
  ["M9", 827.000, 8.843],
  ["M9", 827.000, 13.405],
  ["M9", 827.000, 17.968],
  ["M9", 827.000, 22.530],
  ["M9", 877.000, 52.530],
  ["M9", 877.000, 56.867],
  ["M9", 877.000, 61.205],
  ["M9", 877.000, 65.542],
  ["M9", 877.000, 69.880],
  ["M9", 927.000, 4.280],
  ["M9", 927.000, 8.843],
  ["M9", 927.000, 13.405],
  ["M9", 927.000, 17.968],
  ["M9", 927.000, 22.530],
  ["M9", 977.000, 52.530],
  ["M9", 977.000, 56.867],
  ["M9", 977.000, 61.205],
  ["M9", 977.000, 65.542],
  ["M9", 977.000, 69.880],
  ["M9", 1027.000, 4.280],
  ["M9", 1027.000, 8.843],
  ["M9", 1027.000, 13.405],
  ["M9", 1027.000, 17.968],
  ["M9", 1027.000, 22.530],
  ["M9", 1077.000, 52.530],
  ["M9", 1077.000, 56.867],
  ["M9", 1077.000, 61.205],
  ["M9", 1077.000, 65.542],
  ["M9", 1077.000, 69.880],
  ["M9", 1127.000, 4.280],
  ["M9", 1127.000, 8.843],
  ["M9", 1127.000, 13.405],
  ["M9", 1127.000, 17.968],
  ["M9", 1127.000, 22.530],
  ["M9", 1177.000, 52.530],
  ["M9", 1177.000, 56.867],
  ["M9", 1177.000, 61.205],
  ["M9", 1177.000, 65.542],
  ["M9", 1177.000, 69.880],
  ["M9", 1227.000, 4.280],
  ["M9", 1227.000, 8.843],
  ["M9", 1227.000, 13.405],
  ["M9", 1227.000, 17.968],
  ["M9", 1227.000, 22.530],
  ["M9", 1277.000, 52.530],
  ["M9", 1277.000, 56.867],
  ["M9", 1277.000, 61.205],
  ["M9", 1277.000, 65.542],
  ["M9", 1277.000, 69.880],
  ["M9", 1327.000, 4.280],
  ["M9", 1327.000, 8.843],
  ["M9", 1327.000, 13.405],
  ["M9", 1327.000, 17.968],
  ["M9", 1327.000, 22.530],
  ["M9", 1377.000, 52.530],
  ["M9", 1377.000, 56.867],
  ["M9", 1377.000, 61.205],
  ["M9", 1377.000, 65.542],
  ["M9", 1377.000, 69.880],
  ["M9", 1427.000, 4.280],
  ["M9", 1427.000, 8.843],
  ["M9", 1427.000, 13.405],
  ["M9", 1427.000, 17.968],
  ["M9", 1427.000, 22.530],
  ["M9", 1477.000, 52.530],
  ["M9", 1477.000, 56.867],
  ["M9", 1477.000, 61.205],
  ["M9", 1477.000, 65.542],
  ["M9", 1477.000, 69.880],
  ["M9", 1527.000, 4.280],
  ["M9", 1527.000, 8.843],
  ["M9", 1527.000, 13.405],
  ["M9", 1527.000, 17.968],
  ["M9", 1527.000, 22.530],
  ["M9", 1577.000, 52.530],
  ["M9", 1577.000, 56.867],
  ["M9", 1577.000, 61.205],
  ["M9", 1577.000, 65.542],
  ["M9", 1577.000, 69.880],
  ["M9", 1627.000, 4.280],
  ["M9", 1627.000, 8.843],
  ["M9", 1627.000, 13.405],
  ["M9", 1627.000, 17.968],
  ["M9", 1627.000, 22.530],
  ["M9", 1677.000, 52.530],
  ["M9", 1677.000, 56.867],
  ["M9", 1677.000, 61.205],
  ["M9", 1677.000, 65.542],
  ["M9", 1677.000, 69.880],
  ["M9", 1727.000, 4.280],
  ["M9", 1727.000, 8.843],
  ["M9", 1727.000, 13.405],
  ["M9", 1727.000, 17.968],
  ["M9", 1727.000, 22.530],
  ["M9", 1777.000, 52.530],
  ["M9", 1777.000, 56.867],
  ["M9", 1777.000, 61.205],
  ["M9", 1777.000, 65.542],
  ["M9", 1777.000, 69.880],
  ["M9", 1827.000, 4.280],
  ["M9", 1827.000, 8.843],
  ["M9", 1827.000, 13.405],
  ["M9", 1827.000, 17.968],
  ["M9", 1827.000, 22.530],
  ["M9", 1877.000, 52.530],
  ["M9", 1877.000, 56.867],
  ["M9", 1877.000, 61.205],
  ["M9", 1877.000, 65.542],
  ["M9", 1877.000, 69.880],
  ["M9", 1927.000, 4.280],
  ["M9", 1927.000, 8.843],
  ["M9", 1927.000, 13.405],
  ["M9", 1927.000, 17.968],
  ["M9", 1927.000, 22.530],
  ["M9", 1977.000, 52.530],
  ["M9", 1977.000, 56.867],
  ["M9", 1977.000, 61.205],
  ["M9", 1977.000, 65.542],
  ["M9", 1977.000, 69.880],
]
sources.VSS = [
  ["M9", 21.400, 52.530],
  ["M9", 21.400, 57.530],
  ["M9", 21.400, 62.530],
  ["M9", 21.400, 67.530],
  ["M9", 21.400, 72.530],
  ["M9", 71.400, 2.530],
  ["M9", 71.400, 7.530],
  ["M9", 71.400, 12.530],
  ["M9", 71.400, 17.530],
  ["M9", 71.400, 22.530],
  ["M9", 121.400, 52.530],
  ["M9", 121.400, 57.530],
  ["M9", 121.400, 62.530],
  ["M9", 121.400, 67.530],
  ["M9", 121.400, 72.530],
  ["M9", 171.400, 2.530],
  ["M9", 171.400, 7.530],
  ["M9", 171.400, 12.530],
  ["M9", 171.400, 17.530],
  ["M9", 171.400, 22.530],
  ["M9", 221.400, 52.530],
  ["M9", 221.400, 57.530],
  ["M9", 221.400, 62.530],
  ["M9", 221.400, 67.530],
  ["M9", 221.400, 72.530],
  ["M9", 271.400, 2.530],
  ["M9", 271.400, 7.530],
  ["M9", 271.400, 12.530],
  ["M9", 271.400, 17.530],
  ["M9", 271.400, 22.530],
  ["M9", 321.400, 52.530],
  ["M9", 321.400, 57.530],
  ["M9", 321.400, 62.530],
  ["M9", 321.400, 67.530],
  ["M9", 321.400, 72.530],
  ["M9", 371.400, 2.530],
  ["M9", 371.400, 7.530],
  ["M9", 371.400, 12.530],
  ["M9", 371.400, 17.530],
  ["M9", 371.400, 22.530],
  ["M9", 421.400, 52.530],
  ["M9", 421.400, 57.530],
  ["M9", 421.400, 62.530],
  ["M9", 421.400, 67.530],
  ["M9", 421.400, 72.530],
  ["M9", 471.400, 2.530],
  ["M9", 471.400, 7.530],
  ["M9", 471.400, 12.530],
  ["M9", 471.400, 17.530],
  ["M9", 471.400, 22.530],
  ["M9", 521.400, 52.530],
  ["M9", 521.400, 57.530],
  ["M9", 521.400, 62.530],
  ["M9", 521.400, 67.530],
  ["M9", 521.400, 72.530],
  ["M9", 571.400, 2.530],
  ["M9", 571.400, 7.530],
  ["M9", 571.400, 12.530],
  ["M9", 571.400, 17.530],
  ["M9", 571.400, 22.530],
  ["M9", 621.400, 52.530],
  ["M9", 621.400, 57.530],
  ["M9", 621.400, 62.530],
  ["M9", 621.400, 67.530],
  ["M9", 621.400, 72.530],
  ["M9", 671.400, 2.530],
  ["M9", 671.400, 7.530],
  ["M9", 671.400, 12.530],
  ["M9", 671.400, 17.530],
  ["M9", 671.400, 22.530],
  ["M9", 721.400, 52.530],
  ["M9", 721.400, 57.530],
  ["M9", 721.400, 62.530],
  ["M9", 721.400, 67.530],
  ["M9", 721.400, 72.530],
  ["M9", 771.400, 2.530],
  ["M9", 771.400, 7.530],
  ["M9", 771.400, 12.530],
  ["M9", 771.400, 17.530],
  ["M9", 771.400, 22.530],
  ["M9", 821.400, 52.530],
  ["M9", 821.400, 57.530],
  ["M9", 821.400, 62.530],
  ["M9", 821.400, 67.530],
  ["M9", 821.400, 72.530],
  ["M9", 871.400, 2.530],
  ["M9", 871.400, 7.530],
  ["M9", 871.400, 12.530],
  ["M9", 871.400, 17.530],
  ["M9", 871.400, 22.530],
  ["M9", 921.400, 52.530],
  ["M9", 921.400, 57.530],
  ["M9", 921.400, 62.530],
  ["M9", 921.400, 67.530],
  ["M9", 921.400, 72.530],
  ["M9", 971.400, 2.530],
  ["M9", 971.400, 7.530],
  ["M9", 971.400, 12.530],
  ["M9", 971.400, 17.530],
  ["M9", 971.400, 22.530],
  ["M9", 1021.400, 52.530],
  ["M9", 1021.400, 57.530],
  ["M9", 1021.400, 62.530],
  ["M9", 1021.400, 67.530],
  ["M9", 1021.400, 72.530],
  ["M9", 1071.400, 2.530],
  ["M9", 1071.400, 7.530],
  ["M9", 1071.400, 12.530],
  ["M9", 1071.400, 17.530],
  ["M9", 1071.400, 22.530],
  ["M9", 1121.400, 52.530],
  ["M9", 1121.400, 57.530],
  ["M9", 1121.400, 62.530],
  ["M9", 1121.400, 67.530],
  ["M9", 1121.400, 72.530],
  ["M9", 1171.400, 2.530],
  ["M9", 1171.400, 7.530],
  ["M9", 1171.400, 12.530],
  ["M9", 1171.400, 17.530],
  ["M9", 1171.400, 22.530],
  ["M9", 1221.400, 52.530],
  ["M9", 1221.400, 57.530],
  ["M9", 1221.400, 62.530],
  ["M9", 1221.400, 67.530],
  ["M9", 1221.400, 72.530],
  ["M9", 1271.400, 2.530],
  ["M9", 1271.400, 7.530],
  ["M9", 1271.400, 12.530],
  ["M9", 1271.400, 17.530],
  ["M9", 1271.400, 22.530],
  ["M9", 1321.400, 52.530],
  ["M9", 1321.400, 57.530],
  ["M9", 1321.400, 62.530],
  ["M9", 1321.400, 67.530],
  ["M9", 1321.400, 72.530],
  ["M9", 1371.400, 2.530],
  ["M9", 1371.400, 7.530],
  ["M9", 1371.400, 12.530],
  ["M9", 1371.400, 17.530],
  ["M9", 1371.400, 22.530],
  ["M9", 1421.400, 52.530],
  ["M9", 1421.400, 57.530],
  ["M9", 1421.400, 62.530],
  ["M9", 1421.400, 67.530],
  ["M9", 1421.400, 72.530],
  ["M9", 1471.400, 2.530],
  ["M9", 1471.400, 7.530],
  ["M9", 1471.400, 12.530],
  ["M9", 1471.400, 17.530],
  ["M9", 1471.400, 22.530],
  ["M9", 1521.400, 52.530],
  ["M9", 1521.400, 57.530],
  ["M9", 1521.400, 62.530],
  ["M9", 1521.400, 67.530],
  ["M9", 1521.400, 72.530],
  ["M9", 1571.400, 2.530],
  ["M9", 1571.400, 7.530],
  ["M9", 1571.400, 12.530],
  ["M9", 1571.400, 17.530],
  ["M9", 1571.400, 22.530],
  ["M9", 1621.400, 52.530],
  ["M9", 1621.400, 57.530],
  ["M9", 1621.400, 62.530],
  ["M9", 1621.400, 67.530],
  ["M9", 1621.400, 72.530],
  ["M9", 1671.400, 2.530],
  ["M9", 1671.400, 7.530],
  ["M9", 1671.400, 12.530],
  ["M9", 1671.400, 17.530],
  ["M9", 1671.400, 22.530],
  ["M9", 1721.400, 52.530],
  ["M9", 1721.400, 57.530],
  ["M9", 1721.400, 62.530],
  ["M9", 1721.400, 67.530],
  ["M9", 1721.400, 72.530],
  ["M9", 1771.400, 2.530],
  ["M9", 1771.400, 7.530],
  ["M9", 1771.400, 12.530],
  ["M9", 1771.400, 17.530],
  ["M9", 1771.400, 22.530],
  ["M9", 1821.400, 52.530],
  ["M9", 1821.400, 57.530],
  ["M9", 1821.400, 62.530],
  ["M9", 1821.400, 67.530],
  ["M9", 1821.400, 72.530],
  ["M9", 1871.400, 2.530],
  ["M9", 1871.400, 7.530],
  ["M9", 1871.400, 12.530],
  ["M9", 1871.400, 17.530],
  ["M9", 1871.400, 22.530],
  ["M9", 1921.400, 52.530],
  ["M9", 1921.400, 57.530],
  ["M9", 1921.400, 62.530],
  ["M9", 1921.400, 67.530],
  ["M9", 1921.400, 72.530],
  ["M9", 1971.400, 2.530],
  ["M9", 1971.400, 7.530],
  ["M9", 1971.400, 12.530],
  ["M9", 1971.400, 17.530],
  ["M9", 1971.400, 22.530],
]
