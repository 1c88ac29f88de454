include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.2"
design = "build/eco/designs/hxe_top.json"

[files]
synth = "build/top/synth.v"
def = "build/recovery/top/final.def"
gds = "build/recovery/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/recovery/tile/hxe_tile.lef"
gds = "build/recovery/tile/final.gds"
lib = { slow = "build/recovery/tile/hxe_tile_ss.lib", typical = "build/recovery/tile/hxe_tile_tt.lib", fast = "build/recovery/tile/hxe_tile_ff.lib" }
report = "build/signoff/recovery/hxe_tile/report.json"

[frozen]
start = "build/eco/top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 swaps the spine's LVT cells to their RVT twins and gives cells with spare slack a smaller drive on the routed 1.1 top"

# The SRAM model's leakage (2.06 mW) is most of this figure, so the spine's
# own share of a quarter is a small step in it (doc/specification.rst, Power
# recovery).
[[goal]]
figure = "leakage_power_mw"
max = 2.0740
