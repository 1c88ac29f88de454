include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power21.toml"]
name = "hxe_top-rehearsal"
design = "build/rehearsal/designs/hxe_top.json"

# A rehearsal of a metal-only fix that no release carries: the release's
# rehearsal patch (tests/cases/rehearsal20_rtl.patch on 2.0) mapped onto the
# spine's spare cells of its top, judged against the patched RTL,
# synthesized again, with the rehearsal's tile. The layout's folder is a
# variable, so that the start can be timed on the same terms.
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
