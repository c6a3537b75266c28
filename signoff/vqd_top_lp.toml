include = ["signoff/vqd_top_lp.limits.toml", "signoff/vqd_top.timing.toml"]
design = "designs/vqd_top_lp.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the codebook SRAM model with revision D's clock edge check
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_edges.sv"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The top's RTL is revision A's, so its synthesized netlist is too. Its
# layout is revision C's, copied as it stands, since the codebook's outline,
# pins and LEF view are revision B's; the project's own DEF comparison
# (make -C flow lp_layout-LEVEL) holds every cell, fill and pin to it
[files]
synth = "build/flow/top/synth/netlist.v"
def = "build/flow/top_lp/final.def"
gds = "build/flow/top_lp/final.gds"

# revision C's lane and revision D's codebook, placed as blocks
[[macro]]
name = "vqd_lane"
lef = "build/flow/lane_metal/abstract/vqd_lane.lef"
gds = "build/flow/lane_metal/final.gds"
lib = { slow = "build/flow/lane_metal/abstract/vqd_lane_slow.lib", typical = "build/flow/lane_metal/abstract/vqd_lane_typical.lib", fast = "build/flow/lane_metal/abstract/vqd_lane_fast.lib" }

[[macro]]
name = "vqd_codebook"
lef = "build/flow/codebook_lp/abstract/vqd_codebook.lef"
gds = "build/flow/codebook_lp/final.gds"
lib = { slow = "build/flow/codebook_lp/abstract/vqd_codebook_slow.lib", typical = "build/flow/codebook_lp/abstract/vqd_codebook_typical.lib", fast = "build/flow/codebook_lp/abstract/vqd_codebook_fast.lib" }
