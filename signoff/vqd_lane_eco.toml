include = ["signoff/vqd_lane.limits.toml", "signoff/vqd_lane.timing.toml"]
design = "designs/vqd_lane_eco.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# codebook SRAMs, simulated where the lane is tested inside the top
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[files]
synth = "build/flow/lane_eco/synth/netlist.v"
def = "build/flow/lane_eco/final.def"
gds = "build/flow/lane_eco/final.gds"

[[allow]]
what = "unread_input"
names = ["cfg_rate"]
reason = "revision B ignores the configured rate, and the ECO keeps revision A's ports"

[frozen]
start = "build/flow/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the use count's new flip-flops, each on a leaf of its stage's clock gate
  "u_stage1.count2*", "u_stage2.count3*", "u_stage3.update_count*",
  # the configured rate's registers, which revision B no longer reads
  "u_control.pending_rate*", "u_control.rate*",
  # gates, buffers and ties that fed only the rate registers, the rate
  # decode or the SRAM's reserved bits
  "_20012_", "_20013_", "_20014_", "_20015_", "_20016_", "_20941_", "_20942_", "_20943_",
  "_20944_", "_20945_", "_20946_", "g_ram[3].u_ram.u_macro_858", "g_ram[3].u_ram.u_macro_860",
  "g_ram[3].u_ram.u_macro_862", "g_ram[3].u_ram.u_macro_864", "g_ram[3].u_ram.u_macro_866",
  "g_ram[3].u_ram.u_macro_868", "g_ram[3].u_ram.u_macro_869", "hold1931", "hold1932", "hold1960",
  "hold1961", "input1330", "input1331", "max_length1978", "max_length1985", "max_length1986",
]
reason = "the ECO adds the use count's flip-flops on existing clock leaves and removes the configured rate's registers and the logic that served only them or the reserved SRAM bits"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
