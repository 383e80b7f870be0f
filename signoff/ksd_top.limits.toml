kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
optional = true

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "digit_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_stream_residues_per_cycle"
min = 64

[[goal]]
figure = "bench_fill_residues_per_cycle"
min = 48

[[goal]]
figure = "die_area_um2"
max = 682708
