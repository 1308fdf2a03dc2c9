kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["bond_*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["flit_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_flits_per_cycle"
min = 2.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_rx_latency_cycles"
max = 10
