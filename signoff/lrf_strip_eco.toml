include = ["signoff/lrf_strip_eco.limits.toml", "signoff/lrf_strip.common.toml"]
design = "designs/lrf_strip_eco.json"

# the strip of revision 5 at release 1.2's clock around its own tile
[files]
synth = "build/lrf_strip_eco/synth.v"
def = "build/lrf_strip_eco/final.def"
gds = "build/lrf_strip_eco/final.gds"

[[macro]]
name = "lrf_tile"
lef = "build/lrf_tile_eco/lrf_tile.lef"
gds = "build/lrf_tile_eco/final.gds"
lib = { slow = "build/lrf_tile_eco/lrf_tile_SS.lib", typical = "build/lrf_tile_eco/lrf_tile_TT.lib", fast = "build/lrf_tile_eco/lrf_tile_FF.lib" }
report = "build/signoff/lrf_tile_eco/report.json"

# the same outline, ports and pins as release 1.1's strip, which release 1.2 kept; placement and
# netlist are new
[frozen]
start = "build/lrf_strip/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
