include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.0"
design = "designs/hxe_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/tile/hxe_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/hxe_tile_ss.lib", typical = "build/tile/hxe_tile_tt.lib", fast = "build/tile/hxe_tile_ff.lib" }
