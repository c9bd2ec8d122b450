kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x21 = 0.8 }

# Outline of release 1.1: 128.79 x 85.86 um, 1.5:1 (1.0 was 136.08 x 90.72 um)
[[goal]]
figure = "die_area_um2"
max = 11059
