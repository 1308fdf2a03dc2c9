include = ["signoff/lrf_tile_eco.limits.toml", "signoff/lrf_tile.common.toml", "signoff/lrf_tile_eco.removed.toml"]
design = "designs/lrf_tile_eco.json"

# revision 2, an ECO on the routed tile of release 1.1
[files]
synth = "build/lrf_tile_eco/synth.v"
def = "build/lrf_tile_eco/final.def"
gds = "build/lrf_tile_eco/final.gds"

[frozen]
start = "build/lrf_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
