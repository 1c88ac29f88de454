include = ["signoff/hxe_tile.grade125.limits.toml", "signoff/hxe_tile.grade125.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-rehearsal-1.25ghz"
design = "build/rehearsal/designs/hxe_tile.json"

# the rehearsal of signoff/rehearsal/hxe_tile.toml at the 1.25 GHz grade
[vars]
layout = "build/rehearsal/tile"

[files]
synth = "build/rehearsal/tile/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/rehearsal/tile/start/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "the rehearsal joins spare cells of the start to its logic and moves a spare flop's clock pin to a leaf of the tree, in metal and vias only"
