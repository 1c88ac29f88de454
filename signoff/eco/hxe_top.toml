include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.1"
design = "build/eco/designs/hxe_top.json"

# The top's own RTL and synthesis are those of 1.0, since the change lies
# inside the tile, which the top takes as a macro.
[files]
synth = "build/top/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/eco/tile/hxe_tile.lef"
gds = "build/eco/tile/final.gds"
lib = { slow = "build/eco/tile/hxe_tile_ss.lib", typical = "build/eco/tile/hxe_tile_tt.lib", fast = "build/eco/tile/hxe_tile_ff.lib" }
report = "build/signoff/eco/hxe_tile/report.json"

[frozen]
start = "build/top/final.def"
keep = ["netlist", "placement", "base_layers", "pins"]
reason = "release 1.1 replaces the tile's GDS and views, and the top's own layout stays that of release 1.0"
