include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-2.0"
design = "build/rel20/designs/hxe_tile.json"

# Release 2.0, at 1.188 GHz under the locked limits: the tile laid out anew from the 2.0 RTL, whose
# clock gates hold the coefficient registers, in the outline and with the
# pins of releases 1.0 to 1.5.
[files]
synth = "build/rel20/tile/synth.v"
def = "build/recover20/tile/final.def"
gds = "build/recover20/tile/final.gds"

[frozen]
start = "build/recover15/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of the tile, and the chip places it where release 1.5 stood, so its outline, ports and pins must be those of 1.5"

[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/rel20/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]

# the power goal of release 2.0, in func at 1.188 GHz
[[goal]]
figure = "power_mw"
max = 6.0

# release 2.0's leakage, 6.819 uW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-2.0-record-1), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 0.0069
