include = ["signoff/hxe_top.grade125.limits.toml", "signoff/hxe_top.grade125.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-2.0-1.25ghz"
design = "build/rel20/designs/hxe_top.json"

# Release 2.0, at the 1.25 GHz grade: the top laid out anew from the 2.0 RTL, whose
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
report = "build/signoff/rel20/hxe_tile_1.25ghz/report.json"

# the workload runs at the grade's period, which the bench takes as a plusarg
[power]
workload = "test=workload,seed=1 +period_ns=0.8"

[frozen]
start = "build/metal15/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of the top, and the chip places it where release 1.5 stood, so its outline, ports and pins must be those of 1.5"

# release 2.0's leakage, 2.07217 mW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-2.0-record-7, the released layout), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 2.0722
