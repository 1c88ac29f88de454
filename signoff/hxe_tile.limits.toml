kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0505
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.4

# outline of the frozen tile at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 3900
