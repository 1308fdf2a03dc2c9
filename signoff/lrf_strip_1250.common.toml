[[mode]]
name = "func"
sdc = ["constraints/lrf_strip_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrf_strip.shift.sdc"]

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

# The fabric chains' inputs change no earlier than the falling edge of the lockup latch or tester
# that drives them. A budget names whole ports, so chains 7 and 9, which keep the ring ports'
# minimum against ring_clk, fall under the same bound, which only caps the constraints' minimum.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.400, 0.670]
output_ns = [0.0, 0.160]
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
scheme = "other"
from = ["scan_in*"]
to = ["u_tile_0.scan_in*"]
modes = ["func"]
reason = "the scan inputs carry data only in shift. In the functional mode scan_en deselects them at every scan flip-flop, which the equivalence proof with scan_en held low shows, so their setup is not timed there and they count as asynchronous"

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
# the 1,600 cycles of full traffic, without power-on, training and drain
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# bump feed points on the M9 straps under each 20 um pad, made by scripts/bump_points.py from the strip's placed DEF
sources.VDD = [
  ["M9", 32.813, 7.080],
  ["M9", 32.813, 10.706],
  ["M9", 32.813, 14.332],
  ["M9", 32.813, 17.959],
  ["M9", 32.813, 21.585],
  ["M9", 26.563, 7.080],
  ["M9", 26.563, 10.706],
  ["M9", 26.563, 14.332],
  ["M9", 26.563, 17.959],
  ["M9", 26.563, 21.585],
  ["M9", 20.313, 7.080],
  ["M9", 20.313, 10.706],
  ["M9", 20.313, 14.332],
  ["M9", 20.313, 17.959],
  ["M9", 20.313, 21.585],
  ["M9", 82.813, 51.585],
  ["M9", 82.813, 55.959],
  ["M9", 82.813, 60.332],
  ["M9", 82.813, 64.706],
  ["M9", 82.813, 69.080],
  ["M9", 76.563, 51.585],
  ["M9", 76.563, 55.959],
  ["M9", 76.563, 60.332],
  ["M9", 76.563, 64.706],
  ["M9", 76.563, 69.080],
  ["M9", 70.313, 51.585],
  ["M9", 70.313, 55.959],
  ["M9", 70.313, 60.332],
  ["M9", 70.313, 64.706],
  ["M9", 70.313, 69.080],
  ["M9", 132.813, 7.080],
  ["M9", 132.813, 10.706],
  ["M9", 132.813, 14.332],
  ["M9", 132.813, 17.959],
  ["M9", 132.813, 21.585],
  ["M9", 126.563, 7.080],
  ["M9", 126.563, 10.706],
  ["M9", 126.563, 14.332],
  ["M9", 126.563, 17.959],
  ["M9", 126.563, 21.585],
  ["M9", 120.313, 7.080],
  ["M9", 120.313, 10.706],
  ["M9", 120.313, 14.332],
  ["M9", 120.313, 17.959],
  ["M9", 120.313, 21.585],
  ["M9", 182.813, 51.585],
  ["M9", 182.813, 55.959],
  ["M9", 182.813, 60.332],
  ["M9", 182.813, 64.706],
  ["M9", 182.813, 69.080],
  ["M9", 176.563, 51.585],
  ["M9", 176.563, 55.959],
  ["M9", 176.563, 60.332],
  ["M9", 176.563, 64.706],
  ["M9", 176.563, 69.080],
  ["M9", 170.313, 51.585],
  ["M9", 170.313, 55.959],
  ["M9", 170.313, 60.332],
  ["M9", 170.313, 64.706],
  ["M9", 170.313, 69.080],
  ["M9", 232.813, 7.080],
  ["M9", 232.813, 10.706],
  ["M9", 232.813, 14.332],
  ["M9", 232.813, 17.959],
  ["M9", 232.813, 21.585],
  ["M9", 226.563, 7.080],
  ["M9", 226.563, 10.706],
  ["M9", 226.563, 14.332],
  ["M9", 226.563, 17.959],
  ["M9", 226.563, 21.585],
  ["M9", 220.313, 7.080],
  ["M9", 220.313, 10.706],
  ["M9", 220.313, 14.332],
  ["M9", 220.313, 17.959],
  ["M9", 220.313, 21.585],
  ["M9", 282.813, 51.585],
  ["M9", 282.813, 55.959],
  ["M9", 282.813, 60.332],
  ["M9", 282.813, 64.706],
  ["M9", 282.813, 69.080],
  ["M9", 276.563, 51.585],
  ["M9", 276.563, 55.959],
  ["M9", 276.563, 60.332],
  ["M9", 276.563, 64.706],
  ["M9", 276.563, 69.080],
  ["M9", 270.313, 51.585],
  ["M9", 270.313, 55.959],
  ["M9", 270.313, 60.332],
  ["M9", 270.313, 64.706],
  ["M9", 270.313, 69.080],
  ["M9", 332.813, 7.080],
  ["M9", 332.813, 10.706],
  ["M9", 332.813, 14.332],
  ["M9", 332.813, 17.959],
  ["M9", 332.813, 21.585],
  ["M9", 326.563, 7.080],
  ["M9", 326.563, 10.706],
  ["M9", 326.563, 14.332],
  ["M9", 326.563, 17.959],
  ["M9", 326.563, 21.585],
  ["M9", 320.313, 7.080],
  ["M9", 320.313, 10.706],
  ["M9", 320.313, 14.332],
  ["M9", 320.313, 17.959],
  ["M9", 320.313, 21.585],
  ["M9", 382.813, 51.585],
  ["M9", 382.813, 55.959],
  ["M9", 382.813, 60.332],
  ["M9", 382.813, 64.706],
  ["M9", 382.813, 69.080],
  ["M9", 376.563, 51.585],
  ["M9", 376.563, 55.959],
  ["M9", 376.563, 60.332],
  ["M9", 376.563, 64.706],
  ["M9", 376.563, 69.080],
  ["M9", 370.313, 51.585],
  ["M9", 370.313, 55.959],
  ["M9", 370.313, 60.332],
  ["M9", 370.313, 64.706],
  ["M9", 370.313, 69.080],
  ["M9", 432.813, 7.080],
  ["M9", 432.813, 10.706],
  ["M9", 432.813, 14.332],
  ["M9", 432.813, 17.959],
  ["M9", 432.813, 21.585],
  ["M9", 426.563, 7.080],
  ["M9", 426.563, 10.706],
  ["M9", 426.563, 14.332],
  ["M9", 426.563, 17.959],
  ["M9", 426.563, 21.585],
  ["M9", 420.313, 7.080],
  ["M9", 420.313, 10.706],
  ["M9", 420.313, 14.332],
  ["M9", 420.313, 17.959],
  ["M9", 420.313, 21.585],
  ["M9", 482.813, 51.585],
  ["M9", 482.813, 55.959],
  ["M9", 482.813, 60.332],
  ["M9", 482.813, 64.706],
  ["M9", 482.813, 69.080],
  ["M9", 476.563, 51.585],
  ["M9", 476.563, 55.959],
  ["M9", 476.563, 60.332],
  ["M9", 476.563, 64.706],
  ["M9", 476.563, 69.080],
  ["M9", 470.313, 51.585],
  ["M9", 470.313, 55.959],
  ["M9", 470.313, 60.332],
  ["M9", 470.313, 64.706],
  ["M9", 470.313, 69.080],
  ["M9", 532.813, 7.080],
  ["M9", 532.813, 10.706],
  ["M9", 532.813, 14.332],
  ["M9", 532.813, 17.959],
  ["M9", 532.813, 21.585],
  ["M9", 526.563, 7.080],
  ["M9", 526.563, 10.706],
  ["M9", 526.563, 14.332],
  ["M9", 526.563, 17.959],
  ["M9", 526.563, 21.585],
  ["M9", 520.313, 7.080],
  ["M9", 520.313, 10.706],
  ["M9", 520.313, 14.332],
  ["M9", 520.313, 17.959],
  ["M9", 520.313, 21.585],
  ["M9", 582.813, 51.585],
  ["M9", 582.813, 55.959],
  ["M9", 582.813, 60.332],
  ["M9", 582.813, 64.706],
  ["M9", 582.813, 69.080],
  ["M9", 576.563, 51.585],
  ["M9", 576.563, 55.959],
  ["M9", 576.563, 60.332],
  ["M9", 576.563, 64.706],
  ["M9", 576.563, 69.080],
  ["M9", 570.313, 51.585],
  ["M9", 570.313, 55.959],
  ["M9", 570.313, 60.332],
  ["M9", 570.313, 64.706],
  ["M9", 570.313, 69.080],
  ["M9", 632.813, 7.080],
  ["M9", 632.813, 10.706],
  ["M9", 632.813, 14.332],
  ["M9", 632.813, 17.959],
  ["M9", 632.813, 21.585],
  ["M9", 626.563, 7.080],
  ["M9", 626.563, 10.706],
  ["M9", 626.563, 14.332],
  ["M9", 626.563, 17.959],
  ["M9", 626.563, 21.585],
  ["M9", 620.313, 7.080],
  ["M9", 620.313, 10.706],
  ["M9", 620.313, 14.332],
  ["M9", 620.313, 17.959],
  ["M9", 620.313, 21.585],
  ["M9", 682.813, 51.585],
  ["M9", 682.813, 55.959],
  ["M9", 682.813, 60.332],
  ["M9", 682.813, 64.706],
  ["M9", 682.813, 69.080],
  ["M9", 676.563, 51.585],
  ["M9", 676.563, 55.959],
  ["M9", 676.563, 60.332],
  ["M9", 676.563, 64.706],
  ["M9", 676.563, 69.080],
  ["M9", 670.313, 51.585],
  ["M9", 670.313, 55.959],
  ["M9", 670.313, 60.332],
  ["M9", 670.313, 64.706],
  ["M9", 670.313, 69.080],
  ["M9", 732.813, 7.080],
  ["M9", 732.813, 10.706],
  ["M9", 732.813, 14.332],
  ["M9", 732.813, 17.959],
  ["M9", 732.813, 21.585],
  ["M9", 726.563, 7.080],
  ["M9", 726.563, 10.706],
  ["M9", 726.563, 14.332],
  ["M9", 726.563, 17.959],
  ["M9", 726.563, 21.585],
  ["M9", 720.313, 7.080],
  ["M9", 720.313, 10.706],
  ["M9", 720.313, 14.332],
  ["M9", 720.313, 17.959],
  ["M9", 720.313, 21.585],
  ["M9", 782.813, 51.585],
  ["M9", 782.813, 55.959],
  ["M9", 782.813, 60.332],
  ["M9", 782.813, 64.706],
  ["M9", 782.813, 69.080],
  ["M9", 776.563, 51.585],
  ["M9", 776.563, 55.959],
  ["M9", 776.563, 60.332],
  ["M9", 776.563, 64.706],
  ["M9", 776.563, 69.080],
  ["M9", 770.313, 51.585],
  ["M9", 770.313, 55.959],
  ["M9", 770.313, 60.332],
  ["M9", 770.313, 64.706],
  ["M9", 770.313, 69.080],
  ["M9", 832.813, 7.080],
  ["M9", 832.813, 10.706],
  ["M9", 832.813, 14.332],
  ["M9", 832.813, 17.959],
  ["M9", 832.813, 21.585],
  ["M9", 826.563, 7.080],
  ["M9", 826.563, 10.706],
  ["M9", 826.563, 14.332],
  ["M9", 826.563, 17.959],
  ["M9", 826.563, 21.585],
  ["M9", 820.313, 7.080],
  ["M9", 820.313, 10.706],
  ["M9", 820.313, 14.332],
  ["M9", 820.313, 17.959],
  ["M9", 820.313, 21.585],
  ["M9", 882.813, 51.585],
  ["M9", 882.813, 55.959],
  ["M9", 882.813, 60.332],
  ["M9", 882.813, 64.706],
  ["M9", 882.813, 69.080],
  ["M9", 876.563, 51.585],
  ["M9", 876.563, 55.959],
  ["M9", 876.563, 60.332],
  ["M9", 876.563, 64.706],
  ["M9", 876.563, 69.080],
  ["M9", 870.313, 51.585],
  ["M9", 870.313, 55.959],
  ["M9", 870.313, 60.332],
  ["M9", 870.313, 64.706],
  ["M9", 870.313, 69.080],
  ["M9", 932.813, 7.080],
  ["M9", 932.813, 10.706],
  ["M9", 932.813, 14.332],
  ["M9", 932.813, 17.959],
  ["M9", 932.813, 21.585],
  ["M9", 926.563, 7.080],
  ["M9", 926.563, 10.706],
  ["M9", 926.563, 14.332],
  ["M9", 926.563, 17.959],
  ["M9", 926.563, 21.585],
  ["M9", 920.313, 7.080],
  ["M9", 920.313, 10.706],
  ["M9", 920.313, 14.332],
  ["M9", 920.313, 17.959],
  ["M9", 920.313, 21.585],
  ["M9", 982.813, 51.585],
  ["M9", 982.813, 55.959],
  ["M9", 982.813, 60.332],
  ["M9", 982.813, 64.706],
  ["M9", 982.813, 69.080],
  ["M9", 976.563, 51.585],
  ["M9", 976.563, 55.959],
  ["M9", 976.563, 60.332],
  ["M9", 976.563, 64.706],
  ["M9", 976.563, 69.080],
  ["M9", 970.313, 51.585],
  ["M9", 970.313, 55.959],
  ["M9", 970.313, 60.332],
  ["M9", 970.313, 64.706],
  ["M9", 970.313, 69.080],
  ["M9", 1032.813, 7.080],
  ["M9", 1032.813, 10.706],
  ["M9", 1032.813, 14.332],
  ["M9", 1032.813, 17.959],
  ["M9", 1032.813, 21.585],
  ["M9", 1026.563, 7.080],
  ["M9", 1026.563, 10.706],
  ["M9", 1026.563, 14.332],
  ["M9", 1026.563, 17.959],
  ["M9", 1026.563, 21.585],
  ["M9", 1020.313, 7.080],
  ["M9", 1020.313, 10.706],
  ["M9", 1020.313, 14.332],
  ["M9", 1020.313, 17.959],
  ["M9", 1020.313, 21.585],
  ["M9", 1082.813, 51.585],
  ["M9", 1082.813, 55.959],
  ["M9", 1082.813, 60.332],
  ["M9", 1082.813, 64.706],
  ["M9", 1082.813, 69.080],
  ["M9", 1076.563, 51.585],
  ["M9", 1076.563, 55.959],
  ["M9", 1076.563, 60.332],
  ["M9", 1076.563, 64.706],
  ["M9", 1076.563, 69.080],
  ["M9", 1070.313, 51.585],
  ["M9", 1070.313, 55.959],
  ["M9", 1070.313, 60.332],
  ["M9", 1070.313, 64.706],
  ["M9", 1070.313, 69.080],
  ["M9", 1132.813, 7.080],
  ["M9", 1132.813, 10.706],
  ["M9", 1132.813, 14.332],
  ["M9", 1132.813, 17.959],
  ["M9", 1132.813, 21.585],
  ["M9", 1126.563, 7.080],
  ["M9", 1126.563, 10.706],
  ["M9", 1126.563, 14.332],
  ["M9", 1126.563, 17.959],
  ["M9", 1126.563, 21.585],
  ["M9", 1120.313, 7.080],
  ["M9", 1120.313, 10.706],
  ["M9", 1120.313, 14.332],
  ["M9", 1120.313, 17.959],
  ["M9", 1120.313, 21.585],
  ["M9", 1182.813, 51.585],
  ["M9", 1182.813, 55.959],
  ["M9", 1182.813, 60.332],
  ["M9", 1182.813, 64.706],
  ["M9", 1182.813, 69.080],
  ["M9", 1176.563, 51.585],
  ["M9", 1176.563, 55.959],
  ["M9", 1176.563, 60.332],
  ["M9", 1176.563, 64.706],
  ["M9", 1176.563, 69.080],
  ["M9", 1170.313, 51.585],
  ["M9", 1170.313, 55.959],
  ["M9", 1170.313, 60.332],
  ["M9", 1170.313, 64.706],
  ["M9", 1170.313, 69.080],
  ["M9", 1232.813, 7.080],
  ["M9", 1232.813, 10.706],
  ["M9", 1232.813, 14.332],
  ["M9", 1232.813, 17.959],
  ["M9", 1232.813, 21.585],
  ["M9", 1226.563, 7.080],
  ["M9", 1226.563, 10.706],
  ["M9", 1226.563, 14.332],
  ["M9", 1226.563, 17.959],
  ["M9", 1226.563, 21.585],
  ["M9", 1220.313, 7.080],
  ["M9", 1220.313, 10.706],
  ["M9", 1220.313, 14.332],
  ["M9", 1220.313, 17.959],
  ["M9", 1220.313, 21.585],
  ["M9", 1282.813, 51.585],
  ["M9", 1282.813, 55.959],
  ["M9", 1282.813, 60.332],
  ["M9", 1282.813, 64.706],
  ["M9", 1282.813, 69.080],
  ["M9", 1276.563, 51.585],
  ["M9", 1276.563, 55.959],
  ["M9", 1276.563, 60.332],
  ["M9", 1276.563, 64.706],
  ["M9", 1276.563, 69.080],
  ["M9", 1270.313, 51.585],
  ["M9", 1270.313, 55.959],
  ["M9", 1270.313, 60.332],
  ["M9", 1270.313, 64.706],
  ["M9", 1270.313, 69.080],
  ["M9", 1332.813, 7.080],
  ["M9", 1332.813, 10.706],
  ["M9", 1332.813, 14.332],
  ["M9", 1332.813, 17.959],
  ["M9", 1332.813, 21.585],
  ["M9", 1326.563, 7.080],
  ["M9", 1326.563, 10.706],
  ["M9", 1326.563, 14.332],
  ["M9", 1326.563, 17.959],
  ["M9", 1326.563, 21.585],
  ["M9", 1320.313, 7.080],
  ["M9", 1320.313, 10.706],
  ["M9", 1320.313, 14.332],
  ["M9", 1320.313, 17.959],
  ["M9", 1320.313, 21.585],
  ["M9", 1382.813, 51.585],
  ["M9", 1382.813, 55.959],
  ["M9", 1382.813, 60.332],
  ["M9", 1382.813, 64.706],
  ["M9", 1382.813, 69.080],
  ["M9", 1376.563, 51.585],
  ["M9", 1376.563, 55.959],
  ["M9", 1376.563, 60.332],
  ["M9", 1376.563, 64.706],
  ["M9", 1376.563, 69.080],
  ["M9", 1370.313, 51.585],
  ["M9", 1370.313, 55.959],
  ["M9", 1370.313, 60.332],
  ["M9", 1370.313, 64.706],
  ["M9", 1370.313, 69.080],
  ["M9", 1432.813, 7.080],
  ["M9", 1432.813, 10.706],
  ["M9", 1432.813, 14.332],
  ["M9", 1432.813, 17.959],
  ["M9", 1432.813, 21.585],
  ["M9", 1426.563, 7.080],
  ["M9", 1426.563, 10.706],
  ["M9", 1426.563, 14.332],
  ["M9", 1426.563, 17.959],
  ["M9", 1426.563, 21.585],
  ["M9", 1420.313, 7.080],
  ["M9", 1420.313, 10.706],
  ["M9", 1420.313, 14.332],
  ["M9", 1420.313, 17.959],
  ["M9", 1420.313, 21.585],
  ["M9", 1482.813, 51.585],
  ["M9", 1482.813, 55.959],
  ["M9", 1482.813, 60.332],
  ["M9", 1482.813, 64.706],
  ["M9", 1482.813, 69.080],
  ["M9", 1476.563, 51.585],
  ["M9", 1476.563, 55.959],
  ["M9", 1476.563, 60.332],
  ["M9", 1476.563, 64.706],
  ["M9", 1476.563, 69.080],
  ["M9", 1470.313, 51.585],
  ["M9", 1470.313, 55.959],
  ["M9", 1470.313, 60.332],
  ["M9", 1470.313, 64.706],
  ["M9", 1470.313, 69.080],
  ["M9", 1532.813, 7.080],
  ["M9", 1532.813, 10.706],
  ["M9", 1532.813, 14.332],
  ["M9", 1532.813, 17.959],
  ["M9", 1532.813, 21.585],
  ["M9", 1526.563, 7.080],
  ["M9", 1526.563, 10.706],
  ["M9", 1526.563, 14.332],
  ["M9", 1526.563, 17.959],
  ["M9", 1526.563, 21.585],
  ["M9", 1520.313, 7.080],
  ["M9", 1520.313, 10.706],
  ["M9", 1520.313, 14.332],
  ["M9", 1520.313, 17.959],
  ["M9", 1520.313, 21.585],
  ["M9", 1582.813, 51.585],
  ["M9", 1582.813, 55.959],
  ["M9", 1582.813, 60.332],
  ["M9", 1582.813, 64.706],
  ["M9", 1582.813, 69.080],
  ["M9", 1576.563, 51.585],
  ["M9", 1576.563, 55.959],
  ["M9", 1576.563, 60.332],
  ["M9", 1576.563, 64.706],
  ["M9", 1576.563, 69.080],
  ["M9", 1570.313, 51.585],
  ["M9", 1570.313, 55.959],
  ["M9", 1570.313, 60.332],
  ["M9", 1570.313, 64.706],
  ["M9", 1570.313, 69.080],
  ["M9", 1632.813, 7.080],
  ["M9", 1632.813, 10.706],
  ["M9", 1632.813, 14.332],
  ["M9", 1632.813, 17.959],
  ["M9", 1632.813, 21.585],
  ["M9", 1626.563, 7.080],
  ["M9", 1626.563, 10.706],
  ["M9", 1626.563, 14.332],
  ["M9", 1626.563, 17.959],
  ["M9", 1626.563, 21.585],
  ["M9", 1620.313, 7.080],
  ["M9", 1620.313, 10.706],
  ["M9", 1620.313, 14.332],
  ["M9", 1620.313, 17.959],
  ["M9", 1620.313, 21.585],
  ["M9", 1682.813, 51.585],
  ["M9", 1682.813, 55.959],
  ["M9", 1682.813, 60.332],
  ["M9", 1682.813, 64.706],
  ["M9", 1682.813, 69.080],
  ["M9", 1676.563, 51.585],
  ["M9", 1676.563, 55.959],
  ["M9", 1676.563, 60.332],
  ["M9", 1676.563, 64.706],
  ["M9", 1676.563, 69.080],
  ["M9", 1670.313, 51.585],
  ["M9", 1670.313, 55.959],
  ["M9", 1670.313, 60.332],
  ["M9", 1670.313, 64.706],
  ["M9", 1670.313, 69.080],
  ["M9", 1732.813, 7.080],
  ["M9", 1732.813, 10.706],
  ["M9", 1732.813, 14.332],
  ["M9", 1732.813, 17.959],
  ["M9", 1732.813, 21.585],
  ["M9", 1726.563, 7.080],
  ["M9", 1726.563, 10.706],
  ["M9", 1726.563, 14.332],
  ["M9", 1726.563, 17.959],
  ["M9", 1726.563, 21.585],
  ["M9", 1720.313, 7.080],
  ["M9", 1720.313, 10.706],
  ["M9", 1720.313, 14.332],
  ["M9", 1720.313, 17.959],
  ["M9", 1720.313, 21.585],
  ["M9", 1782.813, 51.585],
  ["M9", 1782.813, 55.959],
  ["M9", 1782.813, 60.332],
  ["M9", 1782.813, 64.706],
  ["M9", 1782.813, 69.080],
  ["M9", 1776.563, 51.585],
  ["M9", 1776.563, 55.959],
  ["M9", 1776.563, 60.332],
  ["M9", 1776.563, 64.706],
  ["M9", 1776.563, 69.080],
  ["M9", 1770.313, 51.585],
  ["M9", 1770.313, 55.959],
  ["M9", 1770.313, 60.332],
  ["M9", 1770.313, 64.706],
  ["M9", 1770.313, 69.080],
  ["M9", 1832.813, 7.080],
  ["M9", 1832.813, 10.706],
  ["M9", 1832.813, 14.332],
  ["M9", 1832.813, 17.959],
  ["M9", 1832.813, 21.585],
  ["M9", 1826.563, 7.080],
  ["M9", 1826.563, 10.706],
  ["M9", 1826.563, 14.332],
  ["M9", 1826.563, 17.959],
  ["M9", 1826.563, 21.585],
  ["M9", 1820.313, 7.080],
  ["M9", 1820.313, 10.706],
  ["M9", 1820.313, 14.332],
  ["M9", 1820.313, 17.959],
  ["M9", 1820.313, 21.585],
  ["M9", 1882.813, 51.585],
  ["M9", 1882.813, 55.959],
  ["M9", 1882.813, 60.332],
  ["M9", 1882.813, 64.706],
  ["M9", 1882.813, 69.080],
  ["M9", 1876.563, 51.585],
  ["M9", 1876.563, 55.959],
  ["M9", 1876.563, 60.332],
  ["M9", 1876.563, 64.706],
  ["M9", 1876.563, 69.080],
  ["M9", 1870.313, 51.585],
  ["M9", 1870.313, 55.959],
  ["M9", 1870.313, 60.332],
  ["M9", 1870.313, 64.706],
  ["M9", 1870.313, 69.080],
  ["M9", 1932.813, 7.080],
  ["M9", 1932.813, 10.706],
  ["M9", 1932.813, 14.332],
  ["M9", 1932.813, 17.959],
  ["M9", 1932.813, 21.585],
  ["M9", 1926.563, 7.080],
  ["M9", 1926.563, 10.706],
  ["M9", 1926.563, 14.332],
  ["M9", 1926.563, 17.959],
  ["M9", 1926.563, 21.585],
  ["M9", 1920.313, 7.080],
  ["M9", 1920.313, 10.706],
  ["M9", 1920.313, 14.332],
  ["M9", 1920.313, 17.959],
  ["M9", 1920.313, 21.585],
]
sources.VSS = [
  ["M9", 29.688, 51.585],
  ["M9", 29.688, 56.585],
  ["M9", 29.688, 61.585],
  ["M9", 29.688, 66.585],
  ["M9", 29.688, 71.585],
  ["M9", 23.438, 51.585],
  ["M9", 23.438, 56.585],
  ["M9", 23.438, 61.585],
  ["M9", 23.438, 66.585],
  ["M9", 23.438, 71.585],
  ["M9", 17.188, 51.585],
  ["M9", 17.188, 56.585],
  ["M9", 17.188, 61.585],
  ["M9", 17.188, 66.585],
  ["M9", 17.188, 71.585],
  ["M9", 79.688, 4.080],
  ["M9", 79.688, 8.456],
  ["M9", 79.688, 12.833],
  ["M9", 79.688, 17.209],
  ["M9", 79.688, 21.585],
  ["M9", 73.438, 4.080],
  ["M9", 73.438, 8.456],
  ["M9", 73.438, 12.833],
  ["M9", 73.438, 17.209],
  ["M9", 73.438, 21.585],
  ["M9", 67.188, 4.080],
  ["M9", 67.188, 8.456],
  ["M9", 67.188, 12.833],
  ["M9", 67.188, 17.209],
  ["M9", 67.188, 21.585],
  ["M9", 129.688, 51.585],
  ["M9", 129.688, 56.585],
  ["M9", 129.688, 61.585],
  ["M9", 129.688, 66.585],
  ["M9", 129.688, 71.585],
  ["M9", 123.438, 51.585],
  ["M9", 123.438, 56.585],
  ["M9", 123.438, 61.585],
  ["M9", 123.438, 66.585],
  ["M9", 123.438, 71.585],
  ["M9", 117.188, 51.585],
  ["M9", 117.188, 56.585],
  ["M9", 117.188, 61.585],
  ["M9", 117.188, 66.585],
  ["M9", 117.188, 71.585],
  ["M9", 179.688, 4.080],
  ["M9", 179.688, 8.456],
  ["M9", 179.688, 12.833],
  ["M9", 179.688, 17.209],
  ["M9", 179.688, 21.585],
  ["M9", 173.438, 4.080],
  ["M9", 173.438, 8.456],
  ["M9", 173.438, 12.833],
  ["M9", 173.438, 17.209],
  ["M9", 173.438, 21.585],
  ["M9", 167.188, 4.080],
  ["M9", 167.188, 8.456],
  ["M9", 167.188, 12.833],
  ["M9", 167.188, 17.209],
  ["M9", 167.188, 21.585],
  ["M9", 229.688, 51.585],
  ["M9", 229.688, 56.585],
  ["M9", 229.688, 61.585],
  ["M9", 229.688, 66.585],
  ["M9", 229.688, 71.585],
  ["M9", 223.438, 51.585],
  ["M9", 223.438, 56.585],
  ["M9", 223.438, 61.585],
  ["M9", 223.438, 66.585],
  ["M9", 223.438, 71.585],
  ["M9", 217.188, 51.585],
  ["M9", 217.188, 56.585],
  ["M9", 217.188, 61.585],
  ["M9", 217.188, 66.585],
  ["M9", 217.188, 71.585],
  ["M9", 279.688, 4.080],
  ["M9", 279.688, 8.456],
  ["M9", 279.688, 12.833],
  ["M9", 279.688, 17.209],
  ["M9", 279.688, 21.585],
  ["M9", 273.438, 4.080],
  ["M9", 273.438, 8.456],
  ["M9", 273.438, 12.833],
  ["M9", 273.438, 17.209],
  ["M9", 273.438, 21.585],
  ["M9", 267.188, 4.080],
  ["M9", 267.188, 8.456],
  ["M9", 267.188, 12.833],
  ["M9", 267.188, 17.209],
  ["M9", 267.188, 21.585],
  ["M9", 329.688, 51.585],
  ["M9", 329.688, 56.585],
  ["M9", 329.688, 61.585],
  ["M9", 329.688, 66.585],
  ["M9", 329.688, 71.585],
  ["M9", 323.438, 51.585],
  ["M9", 323.438, 56.585],
  ["M9", 323.438, 61.585],
  ["M9", 323.438, 66.585],
  ["M9", 323.438, 71.585],
  ["M9", 317.188, 51.585],
  ["M9", 317.188, 56.585],
  ["M9", 317.188, 61.585],
  ["M9", 317.188, 66.585],
  ["M9", 317.188, 71.585],
  ["M9", 379.688, 4.080],
  ["M9", 379.688, 8.456],
  ["M9", 379.688, 12.833],
  ["M9", 379.688, 17.209],
  ["M9", 379.688, 21.585],
  ["M9", 373.438, 4.080],
  ["M9", 373.438, 8.456],
  ["M9", 373.438, 12.833],
  ["M9", 373.438, 17.209],
  ["M9", 373.438, 21.585],
  ["M9", 367.188, 4.080],
  ["M9", 367.188, 8.456],
  ["M9", 367.188, 12.833],
  ["M9", 367.188, 17.209],
  ["M9", 367.188, 21.585],
  ["M9", 429.688, 51.585],
  ["M9", 429.688, 56.585],
  ["M9", 429.688, 61.585],
  ["M9", 429.688, 66.585],
  ["M9", 429.688, 71.585],
  ["M9", 423.438, 51.585],
  ["M9", 423.438, 56.585],
  ["M9", 423.438, 61.585],
  ["M9", 423.438, 66.585],
  ["M9", 423.438, 71.585],
  ["M9", 417.188, 51.585],
  ["M9", 417.188, 56.585],
  ["M9", 417.188, 61.585],
  ["M9", 417.188, 66.585],
  ["M9", 417.188, 71.585],
  ["M9", 479.688, 4.080],
  ["M9", 479.688, 8.456],
  ["M9", 479.688, 12.833],
  ["M9", 479.688, 17.209],
  ["M9", 479.688, 21.585],
  ["M9", 473.438, 4.080],
  ["M9", 473.438, 8.456],
  ["M9", 473.438, 12.833],
  ["M9", 473.438, 17.209],
  ["M9", 473.438, 21.585],
  ["M9", 467.188, 4.080],
  ["M9", 467.188, 8.456],
  ["M9", 467.188, 12.833],
  ["M9", 467.188, 17.209],
  ["M9", 467.188, 21.585],
  ["M9", 529.688, 51.585],
  ["M9", 529.688, 56.585],
  ["M9", 529.688, 61.585],
  ["M9", 529.688, 66.585],
  ["M9", 529.688, 71.585],
  ["M9", 523.438, 51.585],
  ["M9", 523.438, 56.585],
  ["M9", 523.438, 61.585],
  ["M9", 523.438, 66.585],
  ["M9", 523.438, 71.585],
  ["M9", 517.188, 51.585],
  ["M9", 517.188, 56.585],
  ["M9", 517.188, 61.585],
  ["M9", 517.188, 66.585],
  ["M9", 517.188, 71.585],
  ["M9", 579.688, 4.080],
  ["M9", 579.688, 8.456],
  ["M9", 579.688, 12.833],
  ["M9", 579.688, 17.209],
  ["M9", 579.688, 21.585],
  ["M9", 573.438, 4.080],
  ["M9", 573.438, 8.456],
  ["M9", 573.438, 12.833],
  ["M9", 573.438, 17.209],
  ["M9", 573.438, 21.585],
  ["M9", 567.188, 4.080],
  ["M9", 567.188, 8.456],
  ["M9", 567.188, 12.833],
  ["M9", 567.188, 17.209],
  ["M9", 567.188, 21.585],
  ["M9", 629.688, 51.585],
  ["M9", 629.688, 56.585],
  ["M9", 629.688, 61.585],
  ["M9", 629.688, 66.585],
  ["M9", 629.688, 71.585],
  ["M9", 623.438, 51.585],
  ["M9", 623.438, 56.585],
  ["M9", 623.438, 61.585],
  ["M9", 623.438, 66.585],
  ["M9", 623.438, 71.585],
  ["M9", 617.188, 51.585],
  ["M9", 617.188, 56.585],
  ["M9", 617.188, 61.585],
  ["M9", 617.188, 66.585],
  ["M9", 617.188, 71.585],
  ["M9", 679.688, 4.080],
  ["M9", 679.688, 8.456],
  ["M9", 679.688, 12.833],
  ["M9", 679.688, 17.209],
  ["M9", 679.688, 21.585],
  ["M9", 673.438, 4.080],
  ["M9", 673.438, 8.456],
  ["M9", 673.438, 12.833],
  ["M9", 673.438, 17.209],
  ["M9", 673.438, 21.585],
  ["M9", 667.188, 4.080],
  ["M9", 667.188, 8.456],
  ["M9", 667.188, 12.833],
  ["M9", 667.188, 17.209],
  ["M9", 667.188, 21.585],
  ["M9", 729.688, 51.585],
  ["M9", 729.688, 56.585],
  ["M9", 729.688, 61.585],
  ["M9", 729.688, 66.585],
  ["M9", 729.688, 71.585],
  ["M9", 723.438, 51.585],
  ["M9", 723.438, 56.585],
  ["M9", 723.438, 61.585],
  ["M9", 723.438, 66.585],
  ["M9", 723.438, 71.585],
  ["M9", 717.188, 51.585],
  ["M9", 717.188, 56.585],
  ["M9", 717.188, 61.585],
  ["M9", 717.188, 66.585],
  ["M9", 717.188, 71.585],
  ["M9", 779.688, 4.080],
  ["M9", 779.688, 8.456],
  ["M9", 779.688, 12.833],
  ["M9", 779.688, 17.209],
  ["M9", 779.688, 21.585],
  ["M9", 773.438, 4.080],
  ["M9", 773.438, 8.456],
  ["M9", 773.438, 12.833],
  ["M9", 773.438, 17.209],
  ["M9", 773.438, 21.585],
  ["M9", 767.188, 4.080],
  ["M9", 767.188, 8.456],
  ["M9", 767.188, 12.833],
  ["M9", 767.188, 17.209],
  ["M9", 767.188, 21.585],
  ["M9", 829.688, 51.585],
  ["M9", 829.688, 56.585],
  ["M9", 829.688, 61.585],
  ["M9", 829.688, 66.585],
  ["M9", 829.688, 71.585],
  ["M9", 823.438, 51.585],
  ["M9", 823.438, 56.585],
  ["M9", 823.438, 61.585],
  ["M9", 823.438, 66.585],
  ["M9", 823.438, 71.585],
  ["M9", 817.188, 51.585],
  ["M9", 817.188, 56.585],
  ["M9", 817.188, 61.585],
  ["M9", 817.188, 66.585],
  ["M9", 817.188, 71.585],
  ["M9", 879.688, 4.080],
  ["M9", 879.688, 8.456],
  ["M9", 879.688, 12.833],
  ["M9", 879.688, 17.209],
  ["M9", 879.688, 21.585],
  ["M9", 873.438, 4.080],
  ["M9", 873.438, 8.456],
  ["M9", 873.438, 12.833],
  ["M9", 873.438, 17.209],
  ["M9", 873.438, 21.585],
  ["M9", 867.188, 4.080],
  ["M9", 867.188, 8.456],
  ["M9", 867.188, 12.833],
  ["M9", 867.188, 17.209],
  ["M9", 867.188, 21.585],
  ["M9", 929.688, 51.585],
  ["M9", 929.688, 56.585],
  ["M9", 929.688, 61.585],
  ["M9", 929.688, 66.585],
  ["M9", 929.688, 71.585],
  ["M9", 923.438, 51.585],
  ["M9", 923.438, 56.585],
  ["M9", 923.438, 61.585],
  ["M9", 923.438, 66.585],
  ["M9", 923.438, 71.585],
  ["M9", 917.188, 51.585],
  ["M9", 917.188, 56.585],
  ["M9", 917.188, 61.585],
  ["M9", 917.188, 66.585],
  ["M9", 917.188, 71.585],
  ["M9", 979.688, 4.080],
  ["M9", 979.688, 8.456],
  ["M9", 979.688, 12.833],
  ["M9", 979.688, 17.209],
  ["M9", 979.688, 21.585],
  ["M9", 973.438, 4.080],
  ["M9", 973.438, 8.456],
  ["M9", 973.438, 12.833],
  ["M9", 973.438, 17.209],
  ["M9", 973.438, 21.585],
  ["M9", 967.188, 4.080],
  ["M9", 967.188, 8.456],
  ["M9", 967.188, 12.833],
  ["M9", 967.188, 17.209],
  ["M9", 967.188, 21.585],
  ["M9", 1029.688, 51.585],
  ["M9", 1029.688, 56.585],
  ["M9", 1029.688, 61.585],
  ["M9", 1029.688, 66.585],
  ["M9", 1029.688, 71.585],
  ["M9", 1023.438, 51.585],
  ["M9", 1023.438, 56.585],
  ["M9", 1023.438, 61.585],
  ["M9", 1023.438, 66.585],
  ["M9", 1023.438, 71.585],
  ["M9", 1017.188, 51.585],
  ["M9", 1017.188, 56.585],
  ["M9", 1017.188, 61.585],
  ["M9", 1017.188, 66.585],
  ["M9", 1017.188, 71.585],
  ["M9", 1079.688, 4.080],
  ["M9", 1079.688, 8.456],
  ["M9", 1079.688, 12.833],
  ["M9", 1079.688, 17.209],
  ["M9", 1079.688, 21.585],
  ["M9", 1073.438, 4.080],
  ["M9", 1073.438, 8.456],
  ["M9", 1073.438, 12.833],
  ["M9", 1073.438, 17.209],
  ["M9", 1073.438, 21.585],
  ["M9", 1067.188, 4.080],
  ["M9", 1067.188, 8.456],
  ["M9", 1067.188, 12.833],
  ["M9", 1067.188, 17.209],
  ["M9", 1067.188, 21.585],
  ["M9", 1129.688, 51.585],
  ["M9", 1129.688, 56.585],
  ["M9", 1129.688, 61.585],
  ["M9", 1129.688, 66.585],
  ["M9", 1129.688, 71.585],
  ["M9", 1123.438, 51.585],
  ["M9", 1123.438, 56.585],
  ["M9", 1123.438, 61.585],
  ["M9", 1123.438, 66.585],
  ["M9", 1123.438, 71.585],
  ["M9", 1117.188, 51.585],
  ["M9", 1117.188, 56.585],
  ["M9", 1117.188, 61.585],
  ["M9", 1117.188, 66.585],
  ["M9", 1117.188, 71.585],
  ["M9", 1179.688, 4.080],
  ["M9", 1179.688, 8.456],
  ["M9", 1179.688, 12.833],
  ["M9", 1179.688, 17.209],
  ["M9", 1179.688, 21.585],
  ["M9", 1173.438, 4.080],
  ["M9", 1173.438, 8.456],
  ["M9", 1173.438, 12.833],
  ["M9", 1173.438, 17.209],
  ["M9", 1173.438, 21.585],
  ["M9", 1167.188, 4.080],
  ["M9", 1167.188, 8.456],
  ["M9", 1167.188, 12.833],
  ["M9", 1167.188, 17.209],
  ["M9", 1167.188, 21.585],
  ["M9", 1229.688, 51.585],
  ["M9", 1229.688, 56.585],
  ["M9", 1229.688, 61.585],
  ["M9", 1229.688, 66.585],
  ["M9", 1229.688, 71.585],
  ["M9", 1223.438, 51.585],
  ["M9", 1223.438, 56.585],
  ["M9", 1223.438, 61.585],
  ["M9", 1223.438, 66.585],
  ["M9", 1223.438, 71.585],
  ["M9", 1217.188, 51.585],
  ["M9", 1217.188, 56.585],
  ["M9", 1217.188, 61.585],
  ["M9", 1217.188, 66.585],
  ["M9", 1217.188, 71.585],
  ["M9", 1279.688, 4.080],
  ["M9", 1279.688, 8.456],
  ["M9", 1279.688, 12.833],
  ["M9", 1279.688, 17.209],
  ["M9", 1279.688, 21.585],
  ["M9", 1273.438, 4.080],
  ["M9", 1273.438, 8.456],
  ["M9", 1273.438, 12.833],
  ["M9", 1273.438, 17.209],
  ["M9", 1273.438, 21.585],
  ["M9", 1267.188, 4.080],
  ["M9", 1267.188, 8.456],
  ["M9", 1267.188, 12.833],
  ["M9", 1267.188, 17.209],
  ["M9", 1267.188, 21.585],
  ["M9", 1329.688, 51.585],
  ["M9", 1329.688, 56.585],
  ["M9", 1329.688, 61.585],
  ["M9", 1329.688, 66.585],
  ["M9", 1329.688, 71.585],
  ["M9", 1323.438, 51.585],
  ["M9", 1323.438, 56.585],
  ["M9", 1323.438, 61.585],
  ["M9", 1323.438, 66.585],
  ["M9", 1323.438, 71.585],
  ["M9", 1317.188, 51.585],
  ["M9", 1317.188, 56.585],
  ["M9", 1317.188, 61.585],
  ["M9", 1317.188, 66.585],
  ["M9", 1317.188, 71.585],
  ["M9", 1379.688, 4.080],
  ["M9", 1379.688, 8.456],
  ["M9", 1379.688, 12.833],
  ["M9", 1379.688, 17.209],
  ["M9", 1379.688, 21.585],
  ["M9", 1373.438, 4.080],
  ["M9", 1373.438, 8.456],
  ["M9", 1373.438, 12.833],
  ["M9", 1373.438, 17.209],
  ["M9", 1373.438, 21.585],
  ["M9", 1367.188, 4.080],
  ["M9", 1367.188, 8.456],
  ["M9", 1367.188, 12.833],
  ["M9", 1367.188, 17.209],
  ["M9", 1367.188, 21.585],
  ["M9", 1429.688, 51.585],
  ["M9", 1429.688, 56.585],
  ["M9", 1429.688, 61.585],
  ["M9", 1429.688, 66.585],
  ["M9", 1429.688, 71.585],
  ["M9", 1423.438, 51.585],
  ["M9", 1423.438, 56.585],
  ["M9", 1423.438, 61.585],
  ["M9", 1423.438, 66.585],
  ["M9", 1423.438, 71.585],
  ["M9", 1417.188, 51.585],
  ["M9", 1417.188, 56.585],
  ["M9", 1417.188, 61.585],
  ["M9", 1417.188, 66.585],
  ["M9", 1417.188, 71.585],
  ["M9", 1479.688, 4.080],
  ["M9", 1479.688, 8.456],
  ["M9", 1479.688, 12.833],
  ["M9", 1479.688, 17.209],
  ["M9", 1479.688, 21.585],
  ["M9", 1473.438, 4.080],
  ["M9", 1473.438, 8.456],
  ["M9", 1473.438, 12.833],
  ["M9", 1473.438, 17.209],
  ["M9", 1473.438, 21.585],
  ["M9", 1467.188, 4.080],
  ["M9", 1467.188, 8.456],
  ["M9", 1467.188, 12.833],
  ["M9", 1467.188, 17.209],
  ["M9", 1467.188, 21.585],
  ["M9", 1529.688, 51.585],
  ["M9", 1529.688, 56.585],
  ["M9", 1529.688, 61.585],
  ["M9", 1529.688, 66.585],
  ["M9", 1529.688, 71.585],
  ["M9", 1523.438, 51.585],
  ["M9", 1523.438, 56.585],
  ["M9", 1523.438, 61.585],
  ["M9", 1523.438, 66.585],
  ["M9", 1523.438, 71.585],
  ["M9", 1517.188, 51.585],
  ["M9", 1517.188, 56.585],
  ["M9", 1517.188, 61.585],
  ["M9", 1517.188, 66.585],
  ["M9", 1517.188, 71.585],
  ["M9", 1579.688, 4.080],
  ["M9", 1579.688, 8.456],
  ["M9", 1579.688, 12.833],
  ["M9", 1579.688, 17.209],
  ["M9", 1579.688, 21.585],
  ["M9", 1573.438, 4.080],
  ["M9", 1573.438, 8.456],
  ["M9", 1573.438, 12.833],
  ["M9", 1573.438, 17.209],
  ["M9", 1573.438, 21.585],
  ["M9", 1567.188, 4.080],
  ["M9", 1567.188, 8.456],
  ["M9", 1567.188, 12.833],
  ["M9", 1567.188, 17.209],
  ["M9", 1567.188, 21.585],
  ["M9", 1629.688, 51.585],
  ["M9", 1629.688, 56.585],
  ["M9", 1629.688, 61.585],
  ["M9", 1629.688, 66.585],
  ["M9", 1629.688, 71.585],
  ["M9", 1623.438, 51.585],
  ["M9", 1623.438, 56.585],
  ["M9", 1623.438, 61.585],
  ["M9", 1623.438, 66.585],
  ["M9", 1623.438, 71.585],
  ["M9", 1617.188, 51.585],
  ["M9", 1617.188, 56.585],
  ["M9", 1617.188, 61.585],
  ["M9", 1617.188, 66.585],
  ["M9", 1617.188, 71.585],
  ["M9", 1679.688, 4.080],
  ["M9", 1679.688, 8.456],
  ["M9", 1679.688, 12.833],
  ["M9", 1679.688, 17.209],
  ["M9", 1679.688, 21.585],
  ["M9", 1673.438, 4.080],
  ["M9", 1673.438, 8.456],
  ["M9", 1673.438, 12.833],
  ["M9", 1673.438, 17.209],
  ["M9", 1673.438, 21.585],
  ["M9", 1667.188, 4.080],
  ["M9", 1667.188, 8.456],
  ["M9", 1667.188, 12.833],
  ["M9", 1667.188, 17.209],
  ["M9", 1667.188, 21.585],
  ["M9", 1729.688, 51.585],
  ["M9", 1729.688, 56.585],
  ["M9", 1729.688, 61.585],
  ["M9", 1729.688, 66.585],
  ["M9", 1729.688, 71.585],
  ["M9", 1723.438, 51.585],
  ["M9", 1723.438, 56.585],
  ["M9", 1723.438, 61.585],
  ["M9", 1723.438, 66.585],
  ["M9", 1723.438, 71.585],
  ["M9", 1717.188, 51.585],
  ["M9", 1717.188, 56.585],
  ["M9", 1717.188, 61.585],
  ["M9", 1717.188, 66.585],
  ["M9", 1717.188, 71.585],
  ["M9", 1779.688, 4.080],
  ["M9", 1779.688, 8.456],
  ["M9", 1779.688, 12.833],
  ["M9", 1779.688, 17.209],
  ["M9", 1779.688, 21.585],
  ["M9", 1773.438, 4.080],
  ["M9", 1773.438, 8.456],
  ["M9", 1773.438, 12.833],
  ["M9", 1773.438, 17.209],
  ["M9", 1773.438, 21.585],
  ["M9", 1767.188, 4.080],
  ["M9", 1767.188, 8.456],
  ["M9", 1767.188, 12.833],
  ["M9", 1767.188, 17.209],
  ["M9", 1767.188, 21.585],
  ["M9", 1829.688, 51.585],
  ["M9", 1829.688, 56.585],
  ["M9", 1829.688, 61.585],
  ["M9", 1829.688, 66.585],
  ["M9", 1829.688, 71.585],
  ["M9", 1823.438, 51.585],
  ["M9", 1823.438, 56.585],
  ["M9", 1823.438, 61.585],
  ["M9", 1823.438, 66.585],
  ["M9", 1823.438, 71.585],
  ["M9", 1817.188, 51.585],
  ["M9", 1817.188, 56.585],
  ["M9", 1817.188, 61.585],
  ["M9", 1817.188, 66.585],
  ["M9", 1817.188, 71.585],
  ["M9", 1879.688, 4.080],
  ["M9", 1879.688, 8.456],
  ["M9", 1879.688, 12.833],
  ["M9", 1879.688, 17.209],
  ["M9", 1879.688, 21.585],
  ["M9", 1873.438, 4.080],
  ["M9", 1873.438, 8.456],
  ["M9", 1873.438, 12.833],
  ["M9", 1873.438, 17.209],
  ["M9", 1873.438, 21.585],
  ["M9", 1867.188, 4.080],
  ["M9", 1867.188, 8.456],
  ["M9", 1867.188, 12.833],
  ["M9", 1867.188, 17.209],
  ["M9", 1867.188, 21.585],
  ["M9", 1929.688, 51.585],
  ["M9", 1929.688, 56.585],
  ["M9", 1929.688, 61.585],
  ["M9", 1929.688, 66.585],
  ["M9", 1929.688, 71.585],
  ["M9", 1923.438, 51.585],
  ["M9", 1923.438, 56.585],
  ["M9", 1923.438, 61.585],
  ["M9", 1923.438, 66.585],
  ["M9", 1923.438, 71.585],
  ["M9", 1917.188, 51.585],
  ["M9", 1917.188, 56.585],
  ["M9", 1917.188, 61.585],
  ["M9", 1917.188, 66.585],
  ["M9", 1917.188, 71.585],
]

[[mutants.keep]]
module = "lrf_sched"
reason = "tool: the mutant harness rewrites this module through Yosys, and the variable part-select writes of its schedule table then read as zeros in Verilator, so every run fails before any mutant; synthesis reads the module as written (equivalence and gate-level runs pass), so it is simulated as written. Tried again without this entry on sign-off 1.6d: with no mutant on, the workload run still fails on the RTL as Yosys reads it, at the first received flit of tile 3"
