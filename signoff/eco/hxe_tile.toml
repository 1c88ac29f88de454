include = ["signoff/hxe_tile.limits.toml", "signoff/hxe_tile.modes.toml", "signoff/hxe_tile.common.toml"]
name = "hxe_tile-1.1"
design = "build/eco/designs/hxe_tile.json"

[files]
synth = "build/eco/tile/synth.v"
def = "build/eco/tile/final.def"
gds = "build/eco/tile/final.gds"

[frozen]
start = "build/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# _27481_ is the AND of rst_n into cfg_valid_q's data pin, left dead once the flop loses its reset
except = ["_27481_"]
reason = "release 1.1 changes the coefficient store's write-valid flop by a functional ECO on the routed 1.0 tile"

# The top never moves cfg_addr or cfg_data without cfg_valid, so the
# store's write decode is judged at the tile's own ports as well.
[[extra_bench]]
top = "hxe_tile_coef_tb"
files = ["build/eco/src/tests/sim/hxe_tile_coef_tb.sv"]
plusargs = ["+seed=1"]
