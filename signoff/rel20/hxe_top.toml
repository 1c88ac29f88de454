include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-2.0"
design = "build/rel20/designs/hxe_top.json"

# Release 2.0, at 1.188 GHz under the locked limits: the top laid out anew from the 2.0 RTL, whose
# clock gates hold the output buffer's entries and the configuration, in the
# outline and with the pins of releases 1.0 to 1.5, on the 2.0 tile's views
# written on the tile's sign-off extraction.
[files]
synth = "build/rel20/top/synth.v"
def = "build/recover20/top/final.def"
gds = "build/recover20/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/recover20/tile/hxe_tile.lef"
gds = "build/recover20/tile/final.gds"
lib = { slow = "build/recover20/tile/signoff_views/hxe_tile_ss.lib", typical = "build/recover20/tile/signoff_views/hxe_tile_tt.lib", fast = "build/recover20/tile/signoff_views/hxe_tile_ff.lib" }
report = "build/signoff/rel20/hxe_tile/report.json"

[frozen]
start = "build/metal15/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of the top, and the chip places it where release 1.5 stood, so its outline, ports and pins must be those of 1.5"

# the power goal of release 2.0 with the eight tiles and 16 SRAMs, in func at
# 1.188 GHz
[[goal]]
figure = "power_mw"
max = 124.0

# release 2.0's leakage, 2.07217 mW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-2.0-record-7, the released layout), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 2.0722
