include = ["signoff/vqd_codebook_lp.limits.toml", "signoff/vqd_codebook.timing.toml"]
design = "designs/vqd_codebook_lp.json"

# The SRAM model checks that every clock edge comes with ce_in, since a
# clock gate left open changes power and not function.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_edges.sv"]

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

# Revision D's gated registers hold only while their gates are closed. This
# bench checks that at the ports, with requests, returns and write halves
# held for long while others are written.
[[extra_bench]]
top = "vqd_gating_tb"
files = ["tb/vqd_gating_tb.sv"]
plusargs = ["+test=loads +seed=1", "+test=contention +seed=2", "+test=stalls +seed=3", "+test=core_reset +seed=4"]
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
