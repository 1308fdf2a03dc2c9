include = ["signoff/lrf_strip_eco.limits.toml", "signoff/lrf_strip.common.toml"]
design = "designs/lrf_strip_eco.json"

# the strip of release 1.1 around revision 2 of the tile
[files]
synth = "build/lrf_strip/synth.v"
def = "build/lrf_strip_eco/final.def"
gds = "build/lrf_strip_eco/final.gds"

[[macro]]
name = "lrf_tile"
lef = "build/lrf_tile_eco/lrf_tile.lef"
gds = "build/lrf_tile_eco/final.gds"
lib = { slow = "build/lrf_tile_eco/lrf_tile_SS.lib", typical = "build/lrf_tile_eco/lrf_tile_TT.lib", fast = "build/lrf_tile_eco/lrf_tile_FF.lib" }
report = "build/signoff/lrf_tile_eco/report.json"

[frozen]
start = "build/lrf_strip/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
