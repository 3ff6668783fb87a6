kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_peak_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_rate_hz"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 1056

# outline at RTL freeze: the frozen netlist at 53% starting utilization, 2,030.40 x 1,459.08 um
[[goal]]
figure = "die_area_um2"
max = 2962600
