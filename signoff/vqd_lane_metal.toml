include = ["signoff/vqd_lane.limits.toml", "signoff/vqd_lane.timing.toml"]
design = "designs/vqd_lane_metal.json"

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

[[allow]]
what = "unread_input"
names = ["cfg_rate"]
reason = "revision C ignores the configured rate as revision B does, and keeps revision A's ports"

# The reference is revision B's routed netlist with revision C's changed
# cones from its own synthesis, which the flow checks against that synthesis;
# rtl holds the routed lane to revision C's RTL directly
[files]
synth = "build/flow/lane_metal/reference/eco.v"
def = "build/flow/lane_metal/final.def"
gds = "build/flow/lane_metal/final.gds"

# A metal-only change on revision B's routed lane: the cells and fill stay,
# and so does V0. M2 to M6 and the vias V1 to V5 may change; M1 is not held,
# because each V1 via brings its own M1 enclosure, which the check counts
[frozen]
start = "build/flow/lane_eco/final.def"
keep = ["ports", "placement", "base_layers", "pins", "outline"]
layers = ["V0"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
