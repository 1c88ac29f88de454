include = ["signoff/hxe_top.grade125.limits.toml", "signoff/hxe_top.grade125.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power21.toml"]
name = "hxe_top-rehearsal-1.25ghz"
design = "build/rehearsal/designs/hxe_top.json"

# the rehearsal of signoff/rehearsal/hxe_top.toml at the 1.25 GHz grade
[vars]
layout = "build/rehearsal/top"

[files]
synth = "build/rehearsal/top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/rehearsal/tile/hxe_tile.lef"
gds = "build/rehearsal/tile/final.gds"
lib = { slow = "build/rehearsal/tile/hxe_tile_ss.lib", typical = "build/rehearsal/tile/hxe_tile_tt.lib", fast = "build/rehearsal/tile/hxe_tile_ff.lib" }

[frozen]
start = "build/rehearsal/top/start/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "the rehearsal joins spare cells of the start to the spine's logic and moves a spare flop's clock pin to a leaf of the spine's tree, in metal and vias only"
