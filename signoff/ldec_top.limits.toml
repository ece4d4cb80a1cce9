kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]

[[goal]]
figure = "bench_readout_cycles"
max = 6000

[[goal]]
figure = "die_area_um2"
max = 225000
