# the frozen table lists the cells that the ECO stage removed or moved, so
# the stage writes it
include = ["signoff/vqd_codebook_compact.limits.toml", "signoff/vqd_codebook.timing.toml", "build/flow/codebook_compact_eco/frozen.toml"]
design = "designs/vqd_codebook_eco.json"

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
files = ["build/eco/src/tb/vqd_codebook_tb.sv"]
plusargs = ["+test=workload", "+test=one_bank", "+test=credit_stalls"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# the ECO's netlist is the routed revision A with the revised registers'
# cones brought in from the patched RTL's synthesis and the dead logic
# swept; the ECO's own check holds it to that synthesis, and rtl proves the
# routed netlist against the patched RTL
[files]
synth = "build/flow/codebook_compact_eco/edit/eco.v"
def = "build/flow/codebook_compact_eco/final.def"
gds = "build/flow/codebook_compact_eco/final.gds"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
