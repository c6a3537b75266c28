kind = "block"
kit = "asap7"
cells = 18000   # twice the top's own estimate of 9,000 cells

[limits]
ir_drop_pct = 2.0   # top grid share of the 3% rail budget, partitions take 1%

[timing]
max_delay_ns = 1.0   # fifo pointers and reset inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_indices_per_kcycle"
min = 1300

# compact outline: 2:1 kept, lanes as hardened, a lower codebook;
# about 389 x 194 um, 14% below the 419.040 x 209.520 um outline
[[goal]]
figure = "die_area_um2"
max = 76000.0

# whole decoder on the workload with the clock-gated codebook (304 mW before)
[[goal]]
figure = "power_mw"
max = 270.0
