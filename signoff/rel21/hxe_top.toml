include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power21.toml"]
name = "hxe_top-2.1"
design = "build/rel21/designs/hxe_top.json"

# Release 2.1, at 1.188 GHz under the locked limits: the 2.0 top with its bump grid drawn anew
# in M9, on the 2.1 RTL, and on tile views that keep the scan arcs.
[files]
synth = "build/rel20/top/synth.v"
def = "build/bumps21/top/final.def"
gds = "build/bumps21/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/recover20/tile/hxe_tile.lef"
gds = "build/recover20/tile/final.gds"
lib = { slow = "build/recover20/tile/signoff_views_scan/hxe_tile_ss.lib", typical = "build/recover20/tile/signoff_views_scan/hxe_tile_tt.lib", fast = "build/recover20/tile/signoff_views_scan/hxe_tile_ff.lib" }
report = "build/signoff/rel21/hxe_tile/report.json"

# The bench holds twelve runs, so the case that starts a test from a running
# frame, shifts and captures is a bench of its own. It counts in coverage and
# mutants outside a release run, and make check-rel21-frame runs it for the
# release.
[[extra_bench]]
top = "hxe_tb"
files = ["build/rel21/src/tests/sim/models/hxe_tie_cells.sv", "build/rel21/src/tb/hxe_tb.sv"]
plusargs = ["+test=test_from_frame +seed=13"]

[frozen]
start = "build/recover20/top/final.def"
keep = ["netlist", "ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
reason = "release 2.1 redraws the top's M9 straps and their cuts onto M8 for the 45 um bump checkerboard, and every cell and every wire below M8 must stay that of 2.0 (the cuts onto M8 count as M8 here, so M8 is left out)"

# the power goal of the 2.0 layout with the eight tiles and 16 SRAMs, in func at
# 1.188 GHz
[[goal]]
figure = "power_mw"
max = 124.0

# the 2.0 layout's leakage, 2.07217 mW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-2.0-record-7, the released layout), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 2.0722
