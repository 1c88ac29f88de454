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
