kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "axil_clk"
modes = ["func", "bist"]
period_ns = 16.00
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "det_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_list_gap_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 5530400
