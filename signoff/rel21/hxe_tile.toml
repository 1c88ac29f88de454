include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-2.1"
design = "build/rel21/designs/hxe_tile.json"

# Release 2.1, at 1.188 GHz under the locked limits: the 2.0 tile layout on the 2.1 RTL, whose
# functional assertions hold off in test mode.
[files]
synth = "build/rel20/tile/synth.v"
def = "build/recover20/tile/final.def"
gds = "build/recover20/tile/final.gds"

[frozen]
start = "build/recover15/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 2.1 tile is the 2.0 layout, whose DEF the build checks against that of release 2.0, and the chip places it where release 1.5 stood, so its outline, ports and pins must be those of 1.5"

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/rel21/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]

# the power goal of the 2.0 layout, in func at 1.188 GHz
[[goal]]
figure = "power_mw"
max = 6.0

# the 2.0 layout's leakage, 6.819 uW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-2.0-record-1), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 0.0069
