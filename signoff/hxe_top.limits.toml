kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "shift"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 5.0505
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["out_*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes = ["func", "capture", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_phase_cycles"
max = 143

# outline of the frozen top: eight tile outlines, the spine and channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 51100
