kind = "block"
kit = "asap7"
cells = 48000   # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0   # partition share of the 3% rail budget

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# outline fixed at RTL freeze: 127.872 x 43.200 um
[[goal]]
figure = "die_area_um2"
max = 5524.1
