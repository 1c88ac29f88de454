include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-rehearsal"
design = "build/rehearsal/designs/hxe_tile.json"

# A rehearsal of a metal-only fix that no release carries: the release's
# rehearsal patch (tests/cases/rehearsal20_rtl.patch on 2.0) mapped onto the
# spare cells of its tile, judged against the patched RTL, synthesized
# again. The layout's folder is a variable, so that check-rehearsal-wrong
# can judge a layout made from a wrong change list and the start can be
# timed on the same terms.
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
