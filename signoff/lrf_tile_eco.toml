include = ["signoff/lrf_tile_eco.limits.toml", "signoff/lrf_tile_eco.common.toml"]
design = "designs/lrf_tile_eco.json"

# revision 5 at release 1.2's clock, laid out again in release 1.2's slot
[files]
synth = "build/lrf_tile_eco/synth.v"
def = "build/lrf_tile_eco/final.def"
gds = "build/lrf_tile_eco/final.gds"

# the same outline, pins and pin order as release 1.1's tile, which release 1.2 kept; placement
# and netlist are new
[frozen]
start = "build/lrf_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
