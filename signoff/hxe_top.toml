include = "signoff/hxe_top.limits.toml"
design = "designs/hxe_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hxe_top_capture.sdc"]

# scan_clk forwards shift_clk_spine
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0505
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the links keep their budgets while the tester shifts
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan budgets are a share of the core period, since pair 1 captures one core cycle after scan_clk
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0, 0.3367]
output_ns = [0, 0.3367]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/fakeregfile_128x64_nopower.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hxe_tile"
lef = "build/tile/hxe_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/hxe_tile_ss.lib", typical = "build/tile/hxe_tile_tt.lib", fast = "build/tile/hxe_tile_ff.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_req", "u_regs.u_core.core_ack", "u_regs.u_core.core_irq"]
reason = "the registered request crosses into core_clk, and the core's acknowledge and interrupt cross back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.port_write", "u_regs.u_port.port_addr", "u_regs.u_port.port_wdata", "u_regs.u_core.core_rdata"]
reason = "address and write data are held while the synchronized request is up, and the read data while the synchronized acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
reason = "the scan_en pin is synchronized to core_clk in the test clock control"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
