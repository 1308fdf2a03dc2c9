include = ["signoff/lrf_strip_1250.limits.toml", "signoff/lrf_strip_1250.common.toml"]
design = "designs/lrf_strip_1250.json"

# the strip at 1.25 GHz around the grade's tile, laid out again in release 1.2's slot
[files]
synth = "build/lrf_strip_1250/synth.v"
def = "build/lrf_strip_1250/final.def"
gds = "build/lrf_strip_1250/final.gds"

[[macro]]
name = "lrf_tile"
lef = "build/lrf_tile_1250/lrf_tile.lef"
gds = "build/lrf_tile_1250/final.gds"
lib = { slow = "build/lrf_tile_1250/lrf_tile_SS.lib", typical = "build/lrf_tile_1250/lrf_tile_TT.lib", fast = "build/lrf_tile_1250/lrf_tile_FF.lib" }
report = "build/signoff/lrf_tile_1250/report.json"

# the same outline, ports and pins as release 1.1's strip, which release 1.2 kept; placement
# and netlist are new
[frozen]
start = "build/lrf_strip/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
