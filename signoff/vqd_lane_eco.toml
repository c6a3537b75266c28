# the frozen table lists the cells that the ECO stage removed or moved, so
# the stage writes it
include = ["signoff/vqd_lane.limits.toml", "signoff/vqd_lane.timing.toml", "build/flow/lane_eco/frozen.toml"]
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

# the ECO's netlist is the routed revision A with the revised registers'
# cones brought in from the patched RTL's synthesis and the dead logic
# swept; the ECO's own check holds it to that synthesis, and rtl proves the
# routed netlist against the patched RTL
[files]
synth = "build/flow/lane_eco/edit/eco.v"
def = "build/flow/lane_eco/final.def"
gds = "build/flow/lane_eco/final.gds"

[[allow]]
what = "unread_input"
names = ["cfg_rate"]
reason = "revision B ignores the configured rate, and the ECO keeps revision A's ports"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
