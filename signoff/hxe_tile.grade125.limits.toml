# the 1.25 GHz speed grade of the tile, beside the 1.188 GHz limits
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.8
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.4

[[goal]]
figure = "die_area_um2"
max = 3900
