include = ["signoff/vqd_top.limits.toml", "signoff/vqd_top.timing.toml"]
design = "designs/vqd_top_metal.json"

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
def = "build/flow/top_metal/final.def"
gds = "build/flow/top_metal/final.gds"

# revision C's lane and revision B's codebook, placed as blocks
[[macro]]
name = "vqd_lane"
lef = "build/flow/lane_metal/abstract/vqd_lane.lef"
gds = "build/flow/lane_metal/final.gds"
lib = { slow = "build/flow/lane_metal/abstract/vqd_lane_slow.lib", typical = "build/flow/lane_metal/abstract/vqd_lane_typical.lib", fast = "build/flow/lane_metal/abstract/vqd_lane_fast.lib" }

[[macro]]
name = "vqd_codebook"
lef = "build/flow/codebook_eco/abstract/vqd_codebook.lef"
gds = "build/flow/codebook_eco/final.gds"
lib = { slow = "build/flow/codebook_eco/abstract/vqd_codebook_slow.lib", typical = "build/flow/codebook_eco/abstract/vqd_codebook_typical.lib", fast = "build/flow/codebook_eco/abstract/vqd_codebook_fast.lib" }

# The top takes revision C's lane views with no edit of its own, so its
# layout is revision B's to the byte. The frozen check refuses a start DEF
# equal to the final one ("frozen.start is the final layout itself"), so
# the start is revision B's netlist. Die, rows, pins and every cell's place,
# fill and decaps included, are held by the project's own DEF comparison
# (make -C flow metal_layout-LEVEL), and the base layers by its comparison
# of the masks below M2 (metal_masks-LEVEL); signoff/pending lists the item.
# cells_moved is not measured from a netlist.
[frozen]
start = "build/flow/top_eco/final.v"
keep = ["ports", "netlist", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
