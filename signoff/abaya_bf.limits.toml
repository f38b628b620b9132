kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_sample_cycles"
max = 1280

[[goal]]
figure = "die_area_um2"
max = 6864400
