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

