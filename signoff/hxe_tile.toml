include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.0"
design = "designs/hxe_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"
