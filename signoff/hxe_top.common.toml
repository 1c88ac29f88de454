[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/platform/fakeregfile_128x64_nopower.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# crossings
# In test modes the reset synchronizers are bypassed, so the pins act directly.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "reg_rst_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes either reset only while every clock gate is stopped and reg_clk is held"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["spine_rst_n", "tile_rst_n"]
reason = "the distribution flops sample the core synchronizer's output, which falls with core_rst_n and rises on a core_clk edge, so the release is timed and a late sample of the assertion delays the reset by one cycle while core_rst_n is still held"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_coll.port_enable", "u_dist.port_enable"]
reason = "the link port enables are cleared by core_rst_n directly and load the core synchronizer's output, which is still low when core_rst_n is released, so their release never meets a changing input"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_regs.u_port.reset_n"]
reason = "the register port samples reg_rst_n once before any D pin, so that an assertion near an edge cannot load part of a request into the held data, and reg_ack is cleared by the pin directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_req", "u_regs.u_core.core_ack", "u_regs.u_core.core_irq"]
gated_by = ["u_test_clock.scan_en_int"]
reason = "the registered request crosses into core_clk, and the core's acknowledge and interrupt cross back into reg_clk. The synchronizer flops are scanned, and their scan enable changes only while every clock gate is stopped"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.port_write", "u_regs.u_port.port_addr", "u_regs.u_port.port_wdata", "u_regs.u_core.core_rdata"]
reason = "address and write data are held while the synchronized request is up, and the read data while the synchronized acknowledge is up"

[[crossing]]
scheme = "static"
from = ["u_test_clock.scan_en_int"]
reason = "the internal scan enable also drives the 72 reg_clk flops of the register chain. It changes only while every clock gate is stopped (an assertion in hxe_test_clock), and the tester shifts the reg_clk chain itself and holds reg_clk while the enable changes"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field holds bits 15, 20 to 23 or 27 to 31 (GEOMETRY ends at bits 11, 19 and 26, ECC_INJECT at 14, and the counters clear on any write), so synthesis removes their port flops"

# The flops' scan enable is driven by the inverter scan_enable_driver behind
# u_test_clock.scan_en_int, not by the scan_en pin, so the inverter's input is
# held high as well.
[[inserted]]
hold = { scan_en = 0, "scan_enable_driver/A" = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Each rail is fed from bumps at alternate crossings of its own M8 and M9
# strap bundles, one bump for every 4,050 um2, and each bump from points
# along the four M9 straps of its bundle under a 16 um pad. The east VDD
# bundles keep three straps, because the fourth would lie past the core.
[power]
sources.VDD = [
  ["M9", 29.21, 31.36], ["M9", 29.21, 35.36], ["M9", 29.21, 39.36], ["M9", 29.21, 43.36],
  ["M9", 29.21, 47.36], ["M9", 33.71, 31.36], ["M9", 33.71, 35.36], ["M9", 33.71, 39.36],
  ["M9", 33.71, 43.36], ["M9", 33.71, 47.36], ["M9", 38.21, 31.36], ["M9", 38.21, 35.36],
  ["M9", 38.21, 39.36], ["M9", 38.21, 43.36], ["M9", 38.21, 47.36], ["M9", 42.71, 31.36],
  ["M9", 42.71, 35.36], ["M9", 42.71, 39.36], ["M9", 42.71, 43.36], ["M9", 42.71, 47.36],
  ["M9", 29.21, 121.36], ["M9", 29.21, 125.36], ["M9", 29.21, 129.36], ["M9", 29.21, 133.36],
  ["M9", 29.21, 137.36], ["M9", 33.71, 121.36], ["M9", 33.71, 125.36], ["M9", 33.71, 129.36],
  ["M9", 33.71, 133.36], ["M9", 33.71, 137.36], ["M9", 38.21, 121.36], ["M9", 38.21, 125.36],
  ["M9", 38.21, 129.36], ["M9", 38.21, 133.36], ["M9", 38.21, 137.36], ["M9", 42.71, 121.36],
  ["M9", 42.71, 125.36], ["M9", 42.71, 129.36], ["M9", 42.71, 133.36], ["M9", 42.71, 137.36],
  ["M9", 74.21, 76.36], ["M9", 74.21, 80.36], ["M9", 74.21, 84.36], ["M9", 74.21, 88.36],
  ["M9", 74.21, 92.36], ["M9", 78.71, 76.36], ["M9", 78.71, 80.36], ["M9", 78.71, 84.36],
  ["M9", 78.71, 88.36], ["M9", 78.71, 92.36], ["M9", 83.21, 76.36], ["M9", 83.21, 80.36],
  ["M9", 83.21, 84.36], ["M9", 83.21, 88.36], ["M9", 83.21, 92.36], ["M9", 87.71, 76.36],
  ["M9", 87.71, 80.36], ["M9", 87.71, 84.36], ["M9", 87.71, 88.36], ["M9", 87.71, 92.36],
  ["M9", 119.21, 31.36], ["M9", 119.21, 35.36], ["M9", 119.21, 39.36], ["M9", 119.21, 43.36],
  ["M9", 119.21, 47.36], ["M9", 123.71, 31.36], ["M9", 123.71, 35.36], ["M9", 123.71, 39.36],
  ["M9", 123.71, 43.36], ["M9", 123.71, 47.36], ["M9", 128.21, 31.36], ["M9", 128.21, 35.36],
  ["M9", 128.21, 39.36], ["M9", 128.21, 43.36], ["M9", 128.21, 47.36], ["M9", 132.71, 31.36],
  ["M9", 132.71, 35.36], ["M9", 132.71, 39.36], ["M9", 132.71, 43.36], ["M9", 132.71, 47.36],
  ["M9", 119.21, 121.36], ["M9", 119.21, 125.36], ["M9", 119.21, 129.36], ["M9", 119.21, 133.36],
  ["M9", 119.21, 137.36], ["M9", 123.71, 121.36], ["M9", 123.71, 125.36], ["M9", 123.71, 129.36],
  ["M9", 123.71, 133.36], ["M9", 123.71, 137.36], ["M9", 128.21, 121.36], ["M9", 128.21, 125.36],
  ["M9", 128.21, 129.36], ["M9", 128.21, 133.36], ["M9", 128.21, 137.36], ["M9", 132.71, 121.36],
  ["M9", 132.71, 125.36], ["M9", 132.71, 129.36], ["M9", 132.71, 133.36], ["M9", 132.71, 137.36],
  ["M9", 164.21, 76.36], ["M9", 164.21, 80.36], ["M9", 164.21, 84.36], ["M9", 164.21, 88.36],
  ["M9", 164.21, 92.36], ["M9", 168.71, 76.36], ["M9", 168.71, 80.36], ["M9", 168.71, 84.36],
  ["M9", 168.71, 88.36], ["M9", 168.71, 92.36], ["M9", 173.21, 76.36], ["M9", 173.21, 80.36],
  ["M9", 173.21, 84.36], ["M9", 173.21, 88.36], ["M9", 173.21, 92.36], ["M9", 177.71, 76.36],
  ["M9", 177.71, 80.36], ["M9", 177.71, 84.36], ["M9", 177.71, 88.36], ["M9", 177.71, 92.36],
  ["M9", 209.21, 31.36], ["M9", 209.21, 35.36], ["M9", 209.21, 39.36], ["M9", 209.21, 43.36],
  ["M9", 209.21, 47.36], ["M9", 213.71, 31.36], ["M9", 213.71, 35.36], ["M9", 213.71, 39.36],
  ["M9", 213.71, 43.36], ["M9", 213.71, 47.36], ["M9", 218.21, 31.36], ["M9", 218.21, 35.36],
  ["M9", 218.21, 39.36], ["M9", 218.21, 43.36], ["M9", 218.21, 47.36], ["M9", 222.71, 31.36],
  ["M9", 222.71, 35.36], ["M9", 222.71, 39.36], ["M9", 222.71, 43.36], ["M9", 222.71, 47.36],
  ["M9", 209.21, 121.36], ["M9", 209.21, 125.36], ["M9", 209.21, 129.36], ["M9", 209.21, 133.36],
  ["M9", 209.21, 137.36], ["M9", 213.71, 121.36], ["M9", 213.71, 125.36], ["M9", 213.71, 129.36],
  ["M9", 213.71, 133.36], ["M9", 213.71, 137.36], ["M9", 218.21, 121.36], ["M9", 218.21, 125.36],
  ["M9", 218.21, 129.36], ["M9", 218.21, 133.36], ["M9", 218.21, 137.36], ["M9", 222.71, 121.36],
  ["M9", 222.71, 125.36], ["M9", 222.71, 129.36], ["M9", 222.71, 133.36], ["M9", 222.71, 137.36],
  ["M9", 254.21, 76.36], ["M9", 254.21, 80.36], ["M9", 254.21, 84.36], ["M9", 254.21, 88.36],
  ["M9", 254.21, 92.36], ["M9", 258.71, 76.36], ["M9", 258.71, 80.36], ["M9", 258.71, 84.36],
  ["M9", 258.71, 88.36], ["M9", 258.71, 92.36], ["M9", 263.21, 76.36], ["M9", 263.21, 80.36],
  ["M9", 263.21, 84.36], ["M9", 263.21, 88.36], ["M9", 263.21, 92.36], ["M9", 267.71, 76.36],
  ["M9", 267.71, 80.36], ["M9", 267.71, 84.36], ["M9", 267.71, 88.36], ["M9", 267.71, 92.36],
  ["M9", 299.21, 31.36], ["M9", 299.21, 35.36], ["M9", 299.21, 39.36], ["M9", 299.21, 43.36],
  ["M9", 299.21, 47.36], ["M9", 303.71, 31.36], ["M9", 303.71, 35.36], ["M9", 303.71, 39.36],
  ["M9", 303.71, 43.36], ["M9", 303.71, 47.36], ["M9", 308.21, 31.36], ["M9", 308.21, 35.36],
  ["M9", 308.21, 39.36], ["M9", 308.21, 43.36], ["M9", 308.21, 47.36], ["M9", 299.21, 121.36],
  ["M9", 299.21, 125.36], ["M9", 299.21, 129.36], ["M9", 299.21, 133.36], ["M9", 299.21, 137.36],
  ["M9", 303.71, 121.36], ["M9", 303.71, 125.36], ["M9", 303.71, 129.36], ["M9", 303.71, 133.36],
  ["M9", 303.71, 137.36], ["M9", 308.21, 121.36], ["M9", 308.21, 125.36], ["M9", 308.21, 129.36],
  ["M9", 308.21, 133.36], ["M9", 308.21, 137.36],
]
sources.VSS = [
  ["M9", 6.71, 8.86], ["M9", 6.71, 12.86], ["M9", 6.71, 16.86], ["M9", 6.71, 20.86],
  ["M9", 6.71, 24.86], ["M9", 11.21, 8.86], ["M9", 11.21, 12.86], ["M9", 11.21, 16.86],
  ["M9", 11.21, 20.86], ["M9", 11.21, 24.86], ["M9", 15.71, 8.86], ["M9", 15.71, 12.86],
  ["M9", 15.71, 16.86], ["M9", 15.71, 20.86], ["M9", 15.71, 24.86], ["M9", 20.21, 8.86],
  ["M9", 20.21, 12.86], ["M9", 20.21, 16.86], ["M9", 20.21, 20.86], ["M9", 20.21, 24.86],
  ["M9", 6.71, 98.86], ["M9", 6.71, 102.86], ["M9", 6.71, 106.86], ["M9", 6.71, 110.86],
  ["M9", 6.71, 114.86], ["M9", 11.21, 98.86], ["M9", 11.21, 102.86], ["M9", 11.21, 106.86],
  ["M9", 11.21, 110.86], ["M9", 11.21, 114.86], ["M9", 15.71, 98.86], ["M9", 15.71, 102.86],
  ["M9", 15.71, 106.86], ["M9", 15.71, 110.86], ["M9", 15.71, 114.86], ["M9", 20.21, 98.86],
  ["M9", 20.21, 102.86], ["M9", 20.21, 106.86], ["M9", 20.21, 110.86], ["M9", 20.21, 114.86],
  ["M9", 51.71, 53.86], ["M9", 51.71, 57.86], ["M9", 51.71, 61.86], ["M9", 51.71, 65.86],
  ["M9", 51.71, 69.86], ["M9", 56.21, 53.86], ["M9", 56.21, 57.86], ["M9", 56.21, 61.86],
  ["M9", 56.21, 65.86], ["M9", 56.21, 69.86], ["M9", 60.71, 53.86], ["M9", 60.71, 57.86],
  ["M9", 60.71, 61.86], ["M9", 60.71, 65.86], ["M9", 60.71, 69.86], ["M9", 65.21, 53.86],
  ["M9", 65.21, 57.86], ["M9", 65.21, 61.86], ["M9", 65.21, 65.86], ["M9", 65.21, 69.86],
  ["M9", 51.71, 143.86], ["M9", 51.71, 147.86], ["M9", 51.71, 151.86], ["M9", 51.71, 155.86],
  ["M9", 51.71, 159.86], ["M9", 56.21, 143.86], ["M9", 56.21, 147.86], ["M9", 56.21, 151.86],
  ["M9", 56.21, 155.86], ["M9", 56.21, 159.86], ["M9", 60.71, 143.86], ["M9", 60.71, 147.86],
  ["M9", 60.71, 151.86], ["M9", 60.71, 155.86], ["M9", 60.71, 159.86], ["M9", 65.21, 143.86],
  ["M9", 65.21, 147.86], ["M9", 65.21, 151.86], ["M9", 65.21, 155.86], ["M9", 65.21, 159.86],
  ["M9", 96.71, 8.86], ["M9", 96.71, 12.86], ["M9", 96.71, 16.86], ["M9", 96.71, 20.86],
  ["M9", 96.71, 24.86], ["M9", 101.21, 8.86], ["M9", 101.21, 12.86], ["M9", 101.21, 16.86],
  ["M9", 101.21, 20.86], ["M9", 101.21, 24.86], ["M9", 105.71, 8.86], ["M9", 105.71, 12.86],
  ["M9", 105.71, 16.86], ["M9", 105.71, 20.86], ["M9", 105.71, 24.86], ["M9", 110.21, 8.86],
  ["M9", 110.21, 12.86], ["M9", 110.21, 16.86], ["M9", 110.21, 20.86], ["M9", 110.21, 24.86],
  ["M9", 96.71, 98.86], ["M9", 96.71, 102.86], ["M9", 96.71, 106.86], ["M9", 96.71, 110.86],
  ["M9", 96.71, 114.86], ["M9", 101.21, 98.86], ["M9", 101.21, 102.86], ["M9", 101.21, 106.86],
  ["M9", 101.21, 110.86], ["M9", 101.21, 114.86], ["M9", 105.71, 98.86], ["M9", 105.71, 102.86],
  ["M9", 105.71, 106.86], ["M9", 105.71, 110.86], ["M9", 105.71, 114.86], ["M9", 110.21, 98.86],
  ["M9", 110.21, 102.86], ["M9", 110.21, 106.86], ["M9", 110.21, 110.86], ["M9", 110.21, 114.86],
  ["M9", 141.71, 53.86], ["M9", 141.71, 57.86], ["M9", 141.71, 61.86], ["M9", 141.71, 65.86],
  ["M9", 141.71, 69.86], ["M9", 146.21, 53.86], ["M9", 146.21, 57.86], ["M9", 146.21, 61.86],
  ["M9", 146.21, 65.86], ["M9", 146.21, 69.86], ["M9", 150.71, 53.86], ["M9", 150.71, 57.86],
  ["M9", 150.71, 61.86], ["M9", 150.71, 65.86], ["M9", 150.71, 69.86], ["M9", 155.21, 53.86],
  ["M9", 155.21, 57.86], ["M9", 155.21, 61.86], ["M9", 155.21, 65.86], ["M9", 155.21, 69.86],
  ["M9", 141.71, 143.86], ["M9", 141.71, 147.86], ["M9", 141.71, 151.86], ["M9", 141.71, 155.86],
  ["M9", 141.71, 159.86], ["M9", 146.21, 143.86], ["M9", 146.21, 147.86], ["M9", 146.21, 151.86],
  ["M9", 146.21, 155.86], ["M9", 146.21, 159.86], ["M9", 150.71, 143.86], ["M9", 150.71, 147.86],
  ["M9", 150.71, 151.86], ["M9", 150.71, 155.86], ["M9", 150.71, 159.86], ["M9", 155.21, 143.86],
  ["M9", 155.21, 147.86], ["M9", 155.21, 151.86], ["M9", 155.21, 155.86], ["M9", 155.21, 159.86],
  ["M9", 186.71, 8.86], ["M9", 186.71, 12.86], ["M9", 186.71, 16.86], ["M9", 186.71, 20.86],
  ["M9", 186.71, 24.86], ["M9", 191.21, 8.86], ["M9", 191.21, 12.86], ["M9", 191.21, 16.86],
  ["M9", 191.21, 20.86], ["M9", 191.21, 24.86], ["M9", 195.71, 8.86], ["M9", 195.71, 12.86],
  ["M9", 195.71, 16.86], ["M9", 195.71, 20.86], ["M9", 195.71, 24.86], ["M9", 200.21, 8.86],
  ["M9", 200.21, 12.86], ["M9", 200.21, 16.86], ["M9", 200.21, 20.86], ["M9", 200.21, 24.86],
  ["M9", 186.71, 98.86], ["M9", 186.71, 102.86], ["M9", 186.71, 106.86], ["M9", 186.71, 110.86],
  ["M9", 186.71, 114.86], ["M9", 191.21, 98.86], ["M9", 191.21, 102.86], ["M9", 191.21, 106.86],
  ["M9", 191.21, 110.86], ["M9", 191.21, 114.86], ["M9", 195.71, 98.86], ["M9", 195.71, 102.86],
  ["M9", 195.71, 106.86], ["M9", 195.71, 110.86], ["M9", 195.71, 114.86], ["M9", 200.21, 98.86],
  ["M9", 200.21, 102.86], ["M9", 200.21, 106.86], ["M9", 200.21, 110.86], ["M9", 200.21, 114.86],
  ["M9", 231.71, 53.86], ["M9", 231.71, 57.86], ["M9", 231.71, 61.86], ["M9", 231.71, 65.86],
  ["M9", 231.71, 69.86], ["M9", 236.21, 53.86], ["M9", 236.21, 57.86], ["M9", 236.21, 61.86],
  ["M9", 236.21, 65.86], ["M9", 236.21, 69.86], ["M9", 240.71, 53.86], ["M9", 240.71, 57.86],
  ["M9", 240.71, 61.86], ["M9", 240.71, 65.86], ["M9", 240.71, 69.86], ["M9", 245.21, 53.86],
  ["M9", 245.21, 57.86], ["M9", 245.21, 61.86], ["M9", 245.21, 65.86], ["M9", 245.21, 69.86],
  ["M9", 231.71, 143.86], ["M9", 231.71, 147.86], ["M9", 231.71, 151.86], ["M9", 231.71, 155.86],
  ["M9", 231.71, 159.86], ["M9", 236.21, 143.86], ["M9", 236.21, 147.86], ["M9", 236.21, 151.86],
  ["M9", 236.21, 155.86], ["M9", 236.21, 159.86], ["M9", 240.71, 143.86], ["M9", 240.71, 147.86],
  ["M9", 240.71, 151.86], ["M9", 240.71, 155.86], ["M9", 240.71, 159.86], ["M9", 245.21, 143.86],
  ["M9", 245.21, 147.86], ["M9", 245.21, 151.86], ["M9", 245.21, 155.86], ["M9", 245.21, 159.86],
  ["M9", 276.71, 8.86], ["M9", 276.71, 12.86], ["M9", 276.71, 16.86], ["M9", 276.71, 20.86],
  ["M9", 276.71, 24.86], ["M9", 281.21, 8.86], ["M9", 281.21, 12.86], ["M9", 281.21, 16.86],
  ["M9", 281.21, 20.86], ["M9", 281.21, 24.86], ["M9", 285.71, 8.86], ["M9", 285.71, 12.86],
  ["M9", 285.71, 16.86], ["M9", 285.71, 20.86], ["M9", 285.71, 24.86], ["M9", 290.21, 8.86],
  ["M9", 290.21, 12.86], ["M9", 290.21, 16.86], ["M9", 290.21, 20.86], ["M9", 290.21, 24.86],
  ["M9", 276.71, 98.86], ["M9", 276.71, 102.86], ["M9", 276.71, 106.86], ["M9", 276.71, 110.86],
  ["M9", 276.71, 114.86], ["M9", 281.21, 98.86], ["M9", 281.21, 102.86], ["M9", 281.21, 106.86],
  ["M9", 281.21, 110.86], ["M9", 281.21, 114.86], ["M9", 285.71, 98.86], ["M9", 285.71, 102.86],
  ["M9", 285.71, 106.86], ["M9", 285.71, 110.86], ["M9", 285.71, 114.86], ["M9", 290.21, 98.86],
  ["M9", 290.21, 102.86], ["M9", 290.21, 106.86], ["M9", 290.21, 110.86], ["M9", 290.21, 114.86],
]
