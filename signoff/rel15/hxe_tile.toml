include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.5"
design = "build/eco/designs/hxe_tile.json"

# Release 1.5, at 1.188 GHz under the locked limits: the 1.4 tile recovered again at the
# 1.25 GHz grade's floors, with every swap timed in every mode. The logic is
# that of releases 1.1 to 1.4.
[files]
synth = "build/eco/tile/synth.v"
def = "build/recover15/tile/final.def"
gds = "build/recover15/tile/final.gds"

[frozen]
start = "build/trim/tile/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.5 changes only the threshold class of cells on the 1.4 tile, each to a twin of the same footprint and pins, so every place, wire and connection stays"

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/eco/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]

# release 1.5's leakage, 9.328 uW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-1.5-record-1), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 0.0094
