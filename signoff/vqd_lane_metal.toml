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
