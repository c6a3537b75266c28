include = ["signoff/vqd_codebook_compact.limits.toml", "signoff/vqd_codebook.timing.toml"]
design = "designs/vqd_codebook.json"

[files]
synth = "build/flow/codebook_compact/synth/netlist.v"
def = "build/flow/codebook_compact/final.def"
gds = "build/flow/codebook_compact/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# lane SRAMs, simulated where the codebook is tested inside the top
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
