include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.modes.toml", "signoff/hxe_top.common.toml", "signoff/hxe_top.power20.toml"]
name = "hxe_top-1.3-spare"
design = "build/eco/designs/hxe_top.json"

# The spare-cell layout of the top, judged against release 1.2 by the frozen
# and equivalence checks alone. While the revision pairs give 0x01, the read
# multiplexers load what 1.2 loads, so the 1.2 netlist is the reference.
[files]
synth = "build/recovery/top/final.v"
def = "build/spare/top/final.def"
gds = "build/spare/top/final.gds"

[[macro]]
name = "hxe_tile"
lef = "build/spare/tile/hxe_tile.lef"
gds = "build/spare/tile/final.gds"
lib = { slow = "build/spare/tile/hxe_tile_ss.lib", typical = "build/spare/tile/hxe_tile_tt.lib", fast = "build/spare/tile/hxe_tile_ff.lib" }
report = "build/signoff/spare/hxe_tile/report.json"

[frozen]
start = "build/recovery/top/final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = ["spare_g*_sdff_*"]
reason = "release 1.3 places spare cells, the revision tie pairs and their read multiplexers in the fill of the routed 1.2 top; the spare flops (spare_g*_sdff_*) are new registers with their clock pins tied low, so they are no sinks of the 1.2 tree"
