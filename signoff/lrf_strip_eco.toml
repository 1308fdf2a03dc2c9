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

# The strip's layout is not touched, so its final DEF equals release 1.1's, which the check
# refuses as a start: the netlist of release 1.1 stands in, and make eco-strip compares the DEFs.
[frozen]
start = "build/lrf_strip/final.v"
keep = ["ports", "netlist", "clock_tree"]

# the strip adds cells only where the new tile's timing model asks for them, and it asked for none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
