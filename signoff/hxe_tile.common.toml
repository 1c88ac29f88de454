# ports face spine cells across a channel of at most 10 um
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# port budgets, as a share of the clock period
[[timing.port]]
name = ["win_*"]
input_pct = [0, 70]

[[timing.port]]
name = ["rst_n", "cfg_*", "seq_*", "scan_en", "scan_in"]
input_pct = [0, 50]

[[timing.port]]
name = ["res_*", "xch_*", "sync_done"]
output_pct = [0, 70]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
