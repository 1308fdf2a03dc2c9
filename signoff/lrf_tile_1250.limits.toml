kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# fabric clock of the 1.25 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# outline at 52% utilization of the frozen netlist's cells with their scan twins
[[goal]]
figure = "die_area_um2"
max = 13615.1
