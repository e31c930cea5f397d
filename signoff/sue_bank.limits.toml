# Cloncurry-SUE update-bank partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# Outline at RTL freeze: cells and macros at 52% utilization, with the ring
[[goal]]
figure = "die_area_um2"
max = 10700
