include = ["signoff/vqd_top_compact.limits.toml", "signoff/vqd_top.timing.toml"]
design = "design.json"

[files]
synth = "build/flow/top_compact/synth/netlist.v"
def = "build/flow/top_compact/final.def"
gds = "build/flow/top_compact/final.gds"

# partitions, placed as blocks; their views join at routing
[[macro]]
name = "vqd_lane"
lef = "build/flow/lane/abstract/vqd_lane.lef"
gds = "build/flow/lane/final.gds"
lib = { slow = "build/flow/lane/abstract/vqd_lane_slow.lib", typical = "build/flow/lane/abstract/vqd_lane_typical.lib", fast = "build/flow/lane/abstract/vqd_lane_fast.lib" }

[[macro]]
name = "vqd_codebook"
lef = "build/flow/codebook_compact/abstract/vqd_codebook.lef"
gds = "build/flow/codebook_compact/final.gds"
lib = { slow = "build/flow/codebook_compact/abstract/vqd_codebook_slow.lib", typical = "build/flow/codebook_compact/abstract/vqd_codebook_typical.lib", fast = "build/flow/codebook_compact/abstract/vqd_codebook_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
