include = ["signoff/vqd_lane.limits.toml", "signoff/vqd_lane.timing.toml"]
design = "designs/vqd_lane.json"

[files]
synth = "build/flow/lane/synth/netlist.v"
def = "build/flow/lane/final.def"
gds = "build/flow/lane/final.gds"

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
