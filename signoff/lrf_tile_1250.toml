include = ["signoff/lrf_tile_1250.limits.toml", "signoff/lrf_tile_1250.common.toml"]
design = "designs/lrf_tile_1250.json"

# revision 5 at 1.25 GHz, laid out again in release 1.2's slot
[files]
synth = "build/lrf_tile_1250/synth.v"
def = "build/lrf_tile_1250/final.def"
gds = "build/lrf_tile_1250/final.gds"

# the same outline, pins and pin order as release 1.1's tile, which release 1.2 kept; placement
# and netlist are new
[frozen]
start = "build/lrf_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Each check that the grade's bench patch changed fails on a design fault of its own: the aligned
# count reads on a read that does not restart the count, the disable let through to the node on a
# transmitter that trains on after a disable, the disable written with the clock stopped on one
# that trains on after a disable that lands once the last checksum bit is sent, and the reads
# under a fabric reset from every phase of clk on a node whose acknowledge the reset does not
# clear.
[[fault]]
patch = "tests/faults/count_read_keeps_count.patch"
build = "make eco-sources"
fails = "bench:run/test=bond_test"

[[fault]]
patch = "tests/faults/disable_ignored_in_training.patch"
build = "make eco-sources"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/disable_deferred_after_checksum.patch"
build = "make eco-sources"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/acknowledge_kept_in_fabric_reset.patch"
build = "make eco-sources"
fails = "bench:run/test=ring_reset"
