include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.3"
design = "build/rev/designs/hxe_top.json"

# Release 1.3: the revision field set to 0x02 by a metal-only change on the
# spare-cell layout, judged against the patched RTL, synthesized again.
[files]
synth = "build/rev/top/synth.v"
def = "build/metal/top/final.def"
gds = "build/metal/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/spare/tile/hxe_tile.lef"
gds = "build/spare/tile/final.gds"
lib = { slow = "build/spare/tile/hxe_tile_ss.lib", typical = "build/spare/tile/hxe_tile_tt.lib", fast = "build/spare/tile/hxe_tile_ff.lib" }
report = "build/signoff/spare/hxe_tile/report.json"

[frozen]
start = "build/spare/top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 sets the revision field by moving two bits' nets between the tie cells of their pairs, in metal and vias only"

# no looser than release 1.2's goal (doc/specification.rst, Power recovery)
[[goal]]
figure = "leakage_power_mw"
max = 2.0740
