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

# Each rail is fed from bumps at alternate crossings of its own M8 and M9
# strap bundles, one bump for every 4,050 um2, and each bump from points
# along both M9 straps of its bundle under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 32.96, 31.36], ["M9", 32.96, 35.36], ["M9", 32.96, 39.36], ["M9", 32.96, 43.36],
  ["M9", 32.96, 47.36], ["M9", 38.96, 31.36], ["M9", 38.96, 35.36], ["M9", 38.96, 39.36],
  ["M9", 38.96, 43.36], ["M9", 38.96, 47.36], ["M9", 32.96, 121.36], ["M9", 32.96, 125.36],
  ["M9", 32.96, 129.36], ["M9", 32.96, 133.36], ["M9", 32.96, 137.36], ["M9", 38.96, 121.36],
  ["M9", 38.96, 125.36], ["M9", 38.96, 129.36], ["M9", 38.96, 133.36], ["M9", 38.96, 137.36],
  ["M9", 77.96, 76.36], ["M9", 77.96, 80.36], ["M9", 77.96, 84.36], ["M9", 77.96, 88.36],
  ["M9", 77.96, 92.36], ["M9", 83.96, 76.36], ["M9", 83.96, 80.36], ["M9", 83.96, 84.36],
  ["M9", 83.96, 88.36], ["M9", 83.96, 92.36], ["M9", 122.96, 31.36], ["M9", 122.96, 35.36],
  ["M9", 122.96, 39.36], ["M9", 122.96, 43.36], ["M9", 122.96, 47.36], ["M9", 128.96, 31.36],
  ["M9", 128.96, 35.36], ["M9", 128.96, 39.36], ["M9", 128.96, 43.36], ["M9", 128.96, 47.36],
  ["M9", 122.96, 121.36], ["M9", 122.96, 125.36], ["M9", 122.96, 129.36], ["M9", 122.96, 133.36],
  ["M9", 122.96, 137.36], ["M9", 128.96, 121.36], ["M9", 128.96, 125.36], ["M9", 128.96, 129.36],
  ["M9", 128.96, 133.36], ["M9", 128.96, 137.36], ["M9", 167.96, 76.36], ["M9", 167.96, 80.36],
  ["M9", 167.96, 84.36], ["M9", 167.96, 88.36], ["M9", 167.96, 92.36], ["M9", 173.96, 76.36],
  ["M9", 173.96, 80.36], ["M9", 173.96, 84.36], ["M9", 173.96, 88.36], ["M9", 173.96, 92.36],
  ["M9", 212.96, 31.36], ["M9", 212.96, 35.36], ["M9", 212.96, 39.36], ["M9", 212.96, 43.36],
  ["M9", 212.96, 47.36], ["M9", 218.96, 31.36], ["M9", 218.96, 35.36], ["M9", 218.96, 39.36],
  ["M9", 218.96, 43.36], ["M9", 218.96, 47.36], ["M9", 212.96, 121.36], ["M9", 212.96, 125.36],
  ["M9", 212.96, 129.36], ["M9", 212.96, 133.36], ["M9", 212.96, 137.36], ["M9", 218.96, 121.36],
  ["M9", 218.96, 125.36], ["M9", 218.96, 129.36], ["M9", 218.96, 133.36], ["M9", 218.96, 137.36],
  ["M9", 257.96, 76.36], ["M9", 257.96, 80.36], ["M9", 257.96, 84.36], ["M9", 257.96, 88.36],
  ["M9", 257.96, 92.36], ["M9", 263.96, 76.36], ["M9", 263.96, 80.36], ["M9", 263.96, 84.36],
  ["M9", 263.96, 88.36], ["M9", 263.96, 92.36], ["M9", 302.96, 31.36], ["M9", 302.96, 35.36],
  ["M9", 302.96, 39.36], ["M9", 302.96, 43.36], ["M9", 302.96, 47.36], ["M9", 308.96, 31.36],
  ["M9", 308.96, 35.36], ["M9", 308.96, 39.36], ["M9", 308.96, 43.36], ["M9", 308.96, 47.36],
  ["M9", 302.96, 121.36], ["M9", 302.96, 125.36], ["M9", 302.96, 129.36], ["M9", 302.96, 133.36],
  ["M9", 302.96, 137.36], ["M9", 308.96, 121.36], ["M9", 308.96, 125.36], ["M9", 308.96, 129.36],
  ["M9", 308.96, 133.36], ["M9", 308.96, 137.36],
]
sources.VSS = [
  ["M9", 10.46, 8.86], ["M9", 10.46, 12.86], ["M9", 10.46, 16.86], ["M9", 10.46, 20.86],
  ["M9", 10.46, 24.86], ["M9", 16.46, 8.86], ["M9", 16.46, 12.86], ["M9", 16.46, 16.86],
  ["M9", 16.46, 20.86], ["M9", 16.46, 24.86], ["M9", 10.46, 98.86], ["M9", 10.46, 102.86],
  ["M9", 10.46, 106.86], ["M9", 10.46, 110.86], ["M9", 10.46, 114.86], ["M9", 16.46, 98.86],
  ["M9", 16.46, 102.86], ["M9", 16.46, 106.86], ["M9", 16.46, 110.86], ["M9", 16.46, 114.86],
  ["M9", 55.46, 53.86], ["M9", 55.46, 57.86], ["M9", 55.46, 61.86], ["M9", 55.46, 65.86],
  ["M9", 55.46, 69.86], ["M9", 61.46, 53.86], ["M9", 61.46, 57.86], ["M9", 61.46, 61.86],
  ["M9", 61.46, 65.86], ["M9", 61.46, 69.86], ["M9", 55.46, 143.86], ["M9", 55.46, 147.86],
  ["M9", 55.46, 151.86], ["M9", 55.46, 155.86], ["M9", 55.46, 159.86], ["M9", 61.46, 143.86],
  ["M9", 61.46, 147.86], ["M9", 61.46, 151.86], ["M9", 61.46, 155.86], ["M9", 61.46, 159.86],
  ["M9", 100.46, 8.86], ["M9", 100.46, 12.86], ["M9", 100.46, 16.86], ["M9", 100.46, 20.86],
  ["M9", 100.46, 24.86], ["M9", 106.46, 8.86], ["M9", 106.46, 12.86], ["M9", 106.46, 16.86],
  ["M9", 106.46, 20.86], ["M9", 106.46, 24.86], ["M9", 100.46, 98.86], ["M9", 100.46, 102.86],
  ["M9", 100.46, 106.86], ["M9", 100.46, 110.86], ["M9", 100.46, 114.86], ["M9", 106.46, 98.86],
  ["M9", 106.46, 102.86], ["M9", 106.46, 106.86], ["M9", 106.46, 110.86], ["M9", 106.46, 114.86],
  ["M9", 145.46, 53.86], ["M9", 145.46, 57.86], ["M9", 145.46, 61.86], ["M9", 145.46, 65.86],
  ["M9", 145.46, 69.86], ["M9", 151.46, 53.86], ["M9", 151.46, 57.86], ["M9", 151.46, 61.86],
  ["M9", 151.46, 65.86], ["M9", 151.46, 69.86], ["M9", 145.46, 143.86], ["M9", 145.46, 147.86],
  ["M9", 145.46, 151.86], ["M9", 145.46, 155.86], ["M9", 145.46, 159.86], ["M9", 151.46, 143.86],
  ["M9", 151.46, 147.86], ["M9", 151.46, 151.86], ["M9", 151.46, 155.86], ["M9", 151.46, 159.86],
  ["M9", 190.46, 8.86], ["M9", 190.46, 12.86], ["M9", 190.46, 16.86], ["M9", 190.46, 20.86],
  ["M9", 190.46, 24.86], ["M9", 196.46, 8.86], ["M9", 196.46, 12.86], ["M9", 196.46, 16.86],
  ["M9", 196.46, 20.86], ["M9", 196.46, 24.86], ["M9", 190.46, 98.86], ["M9", 190.46, 102.86],
  ["M9", 190.46, 106.86], ["M9", 190.46, 110.86], ["M9", 190.46, 114.86], ["M9", 196.46, 98.86],
  ["M9", 196.46, 102.86], ["M9", 196.46, 106.86], ["M9", 196.46, 110.86], ["M9", 196.46, 114.86],
  ["M9", 235.46, 53.86], ["M9", 235.46, 57.86], ["M9", 235.46, 61.86], ["M9", 235.46, 65.86],
  ["M9", 235.46, 69.86], ["M9", 241.46, 53.86], ["M9", 241.46, 57.86], ["M9", 241.46, 61.86],
  ["M9", 241.46, 65.86], ["M9", 241.46, 69.86], ["M9", 235.46, 143.86], ["M9", 235.46, 147.86],
  ["M9", 235.46, 151.86], ["M9", 235.46, 155.86], ["M9", 235.46, 159.86], ["M9", 241.46, 143.86],
  ["M9", 241.46, 147.86], ["M9", 241.46, 151.86], ["M9", 241.46, 155.86], ["M9", 241.46, 159.86],
  ["M9", 280.46, 8.86], ["M9", 280.46, 12.86], ["M9", 280.46, 16.86], ["M9", 280.46, 20.86],
  ["M9", 280.46, 24.86], ["M9", 286.46, 8.86], ["M9", 286.46, 12.86], ["M9", 286.46, 16.86],
  ["M9", 286.46, 20.86], ["M9", 286.46, 24.86], ["M9", 280.46, 98.86], ["M9", 280.46, 102.86],
  ["M9", 280.46, 106.86], ["M9", 280.46, 110.86], ["M9", 280.46, 114.86], ["M9", 286.46, 98.86],
  ["M9", 286.46, 102.86], ["M9", 286.46, 106.86], ["M9", 286.46, 110.86], ["M9", 286.46, 114.86],
]
