include = ["signoff/lrf_tile_1250.limits.toml", "signoff/lrf_tile_1250.common.toml"]
design = "designs/lrf_tile_1250.json"

# revision 2 at 1.25 GHz, laid out again in release 1.2's slot
[files]
synth = "build/lrf_tile_1250/synth.v"
def = "build/lrf_tile_1250/final.def"
gds = "build/lrf_tile_1250/final.gds"

# the same outline, pins and pin order as release 1.2's tile; placement and netlist are new
[frozen]
start = "build/lrf_tile_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
