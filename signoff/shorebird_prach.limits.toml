kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["spec_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_pass_cycles"
max = 1024

[[goal]]
figure = "bench_report_latency_cycles"
max = 2800

[[goal]]
figure = "die_area_um2"
max = 7000000
