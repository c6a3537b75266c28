include = ["signoff/vqd_top.limits.toml", "signoff/vqd_top.timing.toml"]
design = "design.json"

# partitions, placed as blocks; their views join at routing
[[macro]]
name = "vqd_lane"

[[macro]]
name = "vqd_codebook"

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
