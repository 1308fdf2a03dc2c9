[[mode]]
name = "func"
sdc = ["constraints/lrf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrf_tile.shift.sdc"]

# partition budgets, derived in the constraints reference
[[timing.port]]
name = ["bond_*"]
input_ns = [-0.005, 0.371]
output_ns = [-0.010, 0.371]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = ["flit_*"]
input_ns = [0.005, 0.170]
output_ns = [-0.025, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [-0.040, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [-0.040, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.040, 0.7544]
output_ns = [0.0, 0.2444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.040, 5.31]
output_ns = [0.0, 4.80]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [-0.020, 2.0]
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
reason = "each reset asserts asynchronously and is released through its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronizers pass the resets straight through, and the tester drives them in step with the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*", "u_ring_node.ack$*", "u_ring_node.busy$*", "u_ring_node.u_request_sync.q$*", "node_reset$*"]
modes = ["func"]
gated_by = ["node_reset$*", "node_ring_reset$*"]
reason = "the ring node's request, acknowledge and busy flag, the request as the clk side has synchronized it, and the fabric reset as the ring side sees it, each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.take_write$*", "u_ring_node.take_addr*", "u_ring_node.take_wdata*", "u_ring_node.ack_rdata*", "u_ring_node.ack_error$*"]
modes = ["func"]
reason = "the access is loaded into ring_clk registers on the edge that raises the request, while the clk side's synchronized request, passed back to the ring side, is low, and held until that request has fallen; the registers take what the clk side sampled only if its synchronized request is high on the edges before and after the sample. The read data and error are held in clk registers from the edge that raises the acknowledge until the next access. No reset clears them, and each side loads them under its synchronized handshake"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data across the clock change in chain 7 and at each scan output"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched by location after global placement"

[power]
workload = "test=virus"
# the 1,600 cycles of full traffic, without power-on, training and drain
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[mutants.keep]]
module = "lrf_sched"
reason = "tool: the mutant harness rewrites this module through Yosys, and the variable part-select writes of its schedule table then read as zeros in Verilator, so every run fails before any mutant; synthesis reads the module as written (equivalence and gate-level runs pass), so it is simulated as written. Tried again without this entry on sign-off 1.6d: with no mutant on, the workload run still fails on the RTL as Yosys reads it, at the first received flit of tile 3"
