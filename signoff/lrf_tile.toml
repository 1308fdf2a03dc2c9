include = ["signoff/lrf_tile.limits.toml", "signoff/lrf_tile.common.toml"]
design = "designs/lrf_tile.json"

[files]
synth = "build/lrf_tile/synth.v"
def = "build/lrf_tile/final.def"
gds = "build/lrf_tile/final.gds"
