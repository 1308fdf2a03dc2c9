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

# the ECO's own targets: no start cell moved or resized, and no more new or removed logic and
# rerouted nets than copying every changed cone whole would take (1,084 cells added, 556
# removed, 2,360 nets), with rerouting held to 5% of the start's nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1084

[[goal]]
figure = "cells_removed"
max = 556

[[goal]]
figure = "nets_rerouted"
max = 2289
