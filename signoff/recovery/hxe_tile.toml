include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.2"
design = "build/eco/designs/hxe_tile.json"

# The logic is that of release 1.1. The stage changes only cell masters, so
# the 1.1 netlist stays the reference for equivalence.
[files]
synth = "build/eco/tile/synth.v"
def = "build/recovery/tile/final.def"
gds = "build/recovery/tile/final.gds"

[frozen]
start = "build/eco/tile/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 swaps LVT cells to their RVT twins and gives cells with spare slack a smaller drive on the routed 1.1 tile"

# The swaps of release 1.2 should remove a third of the tile's leakage at the
# typical corner (doc/specification.rst, Power recovery).
[[goal]]
figure = "leakage_power_mw"
max = 0.0065

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/eco/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]
