include = ["signoff/hxe_tile.grade125.limits.toml", "signoff/hxe_tile.grade125.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.4-1.25ghz"
design = "build/eco/designs/hxe_tile.json"

# Release 1.4, at the 1.25 GHz grade: the 1.3 tile closed at 0.800 ns by threshold
# swaps on its failing paths, and recovered with the grade's floors. The logic
# is that of releases 1.1 to 1.3.
[files]
synth = "build/eco/tile/synth.v"
def = "build/trim/tile/final.def"
gds = "build/trim/tile/final.gds"

# the workload runs at the grade's period, which the bench takes as a plusarg
[power]
workload = "test=workload,seed=1 +period_ns=0.8"

[frozen]
start = "build/spare/tile/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 1.4 changes only the threshold class of cells on the 1.3 tile, each to a twin of the same footprint and pins, so every place, wire and connection stays"

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/eco/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]

# release 1.4's leakage after the recovery at the grade's floors, 9.557 uW
# at TT in sign-off's run of the 1.188 GHz grade, rounded up
[[goal]]
figure = "leakage_power_mw"
max = 0.0096
