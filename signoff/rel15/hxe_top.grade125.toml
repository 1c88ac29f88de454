include = ["signoff/hxe_top.grade125.limits.toml", "signoff/hxe_top.grade125.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.5-1.25ghz"
design = "build/rel15/designs/hxe_top.json"

# Release 1.5, at the 1.25 GHz grade: the 1.4 top recovered again at the
# 1.25 GHz grade's floors without the margins that stood in for the gap to
# the flat engine, with every swap timed in every mode, and the revision
# field set to 0x04 in metal. The reference is the 1.5 RTL, synthesized
# again.
[files]
synth = "build/rel15/top/synth.v"
def = "build/metal15/top/final.def"
gds = "build/metal15/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/recover15/tile/hxe_tile.lef"
gds = "build/recover15/tile/final.gds"
lib = { slow = "build/recover15/tile/signoff_views/hxe_tile_ss.lib", typical = "build/recover15/tile/signoff_views/hxe_tile_tt.lib", fast = "build/recover15/tile/signoff_views/hxe_tile_ff.lib" }
report = "build/signoff/rel15/hxe_tile_1.25ghz/report.json"

# the workload runs at the grade's period, which the bench takes as a plusarg
[power]
workload = "test=workload,seed=1 +period_ns=0.8"

[frozen]
start = "build/metal14/top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_regs.u_core.core_rdata[0]", "u_regs.u_core.core_rdata[1]", "u_regs.u_core.core_rdata[2]"]
reason = "release 1.5 changes only the threshold class of spine cells, each to a twin of the same footprint and pins, and moves revision bits 0 and 1 to the tie-low and bit 2 to the tie-high of its pair in metal, which changes the function that reaches the ID read registers u_regs.u_core.core_rdata[0] to [2]"

# release 1.5's leakage, 2.07455 mW at TT in sign-off's run of the 1.188 GHz
# grade (run signoff-1.5-record-1), rounded up to 0.1 uW
[[goal]]
figure = "leakage_power_mw"
max = 2.0746
