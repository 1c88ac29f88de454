include = ["signoff/hxe_top.grade125.limits.toml", "signoff/hxe_top.grade125.modes.toml", "signoff/hxe_top.common.toml"]
name = "hxe_top-1.4-1.25ghz"
design = "build/rel14/designs/hxe_top.json"

# Release 1.4, at the 1.25 GHz grade: the 1.3 top closed at 0.800 ns by threshold
# swaps on its failing paths, recovered with the grade's floors, and the
# revision field set to 0x03 in metal. The reference is the 1.4 RTL,
# synthesized again.
[files]
synth = "build/rel14/top/synth.v"
def = "build/metal14/top/final.def"
gds = "build/metal14/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/trim/tile/hxe_tile.lef"
gds = "build/trim/tile/final.gds"
lib = { slow = "build/trim/tile/hxe_tile_ss.lib", typical = "build/trim/tile/hxe_tile_tt.lib", fast = "build/trim/tile/hxe_tile_ff.lib" }
report = "build/signoff/speed/hxe_tile_1.25ghz/report.json"

# the workload runs at the grade's period, which the bench takes as a plusarg
[power]
workload = "test=workload,seed=1 +period_ns=0.8"

[frozen]
start = "build/metal/top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_regs.u_core.g_rev[0].u_bit.u_hi", "u_regs.u_core.g_rev[0].u_bit.u_lo"]
reason = "release 1.4 changes only the threshold class of spine cells, each to a twin of the same footprint and pins, and moves revision bit 0 from the tie-low to the tie-high of its pair (u_regs.u_core.g_rev[0].u_bit.u_lo and u_hi), a connection change in metal"
