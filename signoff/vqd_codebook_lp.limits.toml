kind = "block"
kit = "asap7"
cells = 42000   # twice the estimate of 21,000 cells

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
macro_mw.fakeram_256x128 = 5.0

# outline fixed at RTL freeze: 163.296 x 200.880 um
[[goal]]
figure = "die_area_um2"
max = 32803.0

# clock-gated codebook: the kit's SRAM view charges 2.58 mW of clock energy
# per macro on every cycle, 41 mW of the codebook's 139 mW on the workload,
# while each SRAM is enabled on about 8% of its cycles
[[goal]]
figure = "power_mw"
max = 105.0
