kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.24
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_pct = [0.0, 40.0]
against = "mean"

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_pct = [0.0, 65.0]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_pct = [0.0, 65.0]
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_wire_msps"
min = 1.99

[[goal]]
figure = "die_area_um2"
max = 13246000
