include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.3"
design = "build/eco/designs/hxe_tile.json"

# The logic is that of releases 1.1 and 1.2. Spare cells have tied inputs and
# open outputs, so the 1.1 netlist stays the reference for equivalence.
[files]
synth = "build/eco/tile/synth.v"
def = "build/spare/tile/final.def"
gds = "build/spare/tile/final.gds"

[frozen]
start = "build/recovery/tile/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_g*_sdff_*"]
reason = "release 1.3 places spare cells in the fill of the routed 1.2 tile and routes only their tie nets; the spare flops (spare_g*_sdff_*) are new registers with their clock pins tied low, so they are no sinks of the 1.2 tree and hold no state"

# no looser than release 1.2's goal (doc/specification.rst, Power recovery)
[[goal]]
figure = "leakage_power_mw"
max = 0.0065

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/eco/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]
