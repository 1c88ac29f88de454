include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.4"
design = "build/rel14/designs/hxe_top.json"

# Release 1.4, at 1.188 GHz under the locked limits: the 1.3 top closed at 0.800 ns by threshold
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
report = "build/signoff/speed/hxe_tile/report.json"

[frozen]
start = "build/metal/top/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_g1*_sdff_*", "u_regs.u_core.core_rdata[0]"]
reason = "release 1.4 changes only the threshold class of spine cells, each to a twin of the same footprint and pins, adds the spare groups spare_g104 to spare_g122 in the fill, whose flops (spare_g1*_sdff_*) are new registers with their clock pins tied low, so no sinks of the 1.3 tree, and moves revision bit 0 from the tie-low to the tie-high of its pair in metal, which changes the function that reaches the ID read register u_regs.u_core.core_rdata[0]"

# release 1.4's leakage after the recovery at the grade's floors, 2.0777 mW
# at TT in sign-off's run of the 1.188 GHz grade, rounded up
[[goal]]
figure = "leakage_power_mw"
max = 2.0780
