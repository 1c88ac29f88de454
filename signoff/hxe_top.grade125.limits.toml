# the 1.25 GHz speed grade of the engine, beside the 1.188 GHz limits
kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "shift"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

# shift at the core clock divided by six, four phases one core cycle apart
[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 4.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# the links keep their delays in ns: 0.379 ns in, 0.337 ns out
[[timing.port]]
name = ["in_*"]
modes = ["func", "capture", "shift"]
input_pct = [0, 47.375]
output_pct = [0, 47.375]

[[timing.port]]
name = ["out_*"]
modes = ["func", "capture", "shift"]
input_pct = [0, 42.125]
output_pct = [0, 42.125]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes = ["func", "capture", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0, 0.32]
output_ns = [0, 0.32]

[routing]
top_layer = "M7"

# the SRAM's power at full rate scales with the clock
[power]
macro_mw.fakeregfile_128x64 = 2.63

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_phase_cycles"
max = 143

[[goal]]
figure = "die_area_um2"
max = 51100
