include = ["signoff/lrf_strip.limits.toml", "signoff/lrf_strip.common.toml"]
design = "designs/lrf_strip.json"

[files]
synth = "build/lrf_strip/synth.v"
def = "build/lrf_strip/final.def"
gds = "build/lrf_strip/final.gds"

[[macro]]
name = "lrf_tile"
lef = "build/lrf_tile/lrf_tile.lef"
gds = "build/lrf_tile/final.gds"
lib = { slow = "build/lrf_tile/lrf_tile_SS.lib", typical = "build/lrf_tile/lrf_tile_TT.lib", fast = "build/lrf_tile/lrf_tile_FF.lib" }
