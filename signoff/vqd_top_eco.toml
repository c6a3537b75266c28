include = ["signoff/vqd_top.limits.toml", "signoff/vqd_top.timing.toml"]
design = "designs/vqd_top_eco.json"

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

# the top's RTL is revision A's, so its synthesized netlist is too
[files]
synth = "build/flow/top/synth/netlist.v"
def = "build/flow/top_eco/final.def"
gds = "build/flow/top_eco/final.gds"

# revision B's partitions, placed as blocks; their views join at routing
[[macro]]
name = "vqd_lane"
lef = "build/flow/lane_eco/abstract/vqd_lane.lef"
gds = "build/flow/lane_eco/final.gds"
lib = { slow = "build/flow/lane_eco/abstract/vqd_lane_slow.lib", typical = "build/flow/lane_eco/abstract/vqd_lane_typical.lib", fast = "build/flow/lane_eco/abstract/vqd_lane_fast.lib" }

[[macro]]
name = "vqd_codebook"
lef = "build/flow/codebook_eco/abstract/vqd_codebook.lef"
gds = "build/flow/codebook_eco/final.gds"
lib = { slow = "build/flow/codebook_eco/abstract/vqd_codebook_slow.lib", typical = "build/flow/codebook_eco/abstract/vqd_codebook_typical.lib", fast = "build/flow/codebook_eco/abstract/vqd_codebook_fast.lib" }

# The top's RTL does not change. Its ECO on the revision B views may repair
# setup and hold in the func and shift modes, so the netlist is held to
# revision A's logic, with sizes and buffers free, and the tree and ports to
# revision A's. The start is revision A's netlist, not its DEF: where the
# ECO repairs nothing, the layout is revision A's to the byte, and the
# frozen check refuses a start DEF equal to the final one ("frozen.start is
# the final layout itself"). cells_moved is not measured from a netlist:
# die, rows, pins and cell places are held by the project's own DEF
# comparison (make -C flow eco_layout-LEVEL); signoff/pending lists the item.
[frozen]
start = "build/flow/top/final.v"
keep = ["ports", "logic", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150
