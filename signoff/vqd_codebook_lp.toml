include = ["signoff/vqd_codebook_lp.limits.toml", "signoff/vqd_codebook.timing.toml"]
design = "designs/vqd_codebook_lp.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# lane SRAMs, simulated where the codebook is tested inside the top
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top's bench can't see the partition's ports, so the wait of each request is checked at
# them by a bench of the codebook alone. It counts for coverage and mutants.
[[extra_bench]]
top = "vqd_codebook_tb"
files = ["build/lp/src/tb/vqd_codebook_tb.sv"]
plusargs = ["+test=workload", "+test=one_bank", "+test=credit_stalls"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# revision D's codebook, synthesized and laid out again from its RTL
[files]
synth = "build/flow/codebook_lp/synth/netlist.v"
def = "build/flow/codebook_lp/final.def"
gds = "build/flow/codebook_lp/final.gds"
