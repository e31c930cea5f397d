# Cloncurry-SUE top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.9

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["ing_*", "drn_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_pairs_per_kcycle"
min = 8000

[[goal]]
figure = "bench_updates_per_kcycle"
min = 8000

# Outline at RTL freeze: eight partitions at 52% utilization in two rows of
# four, 48 um spine, channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 122300
