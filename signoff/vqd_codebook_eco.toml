include = ["signoff/vqd_codebook.limits.toml", "signoff/vqd_codebook.timing.toml"]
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

[files]
synth = "build/flow/codebook_eco/synth/netlist.v"
def = "build/flow/codebook_eco/final.def"
gds = "build/flow/codebook_eco/final.gds"

[frozen]
start = "build/flow/codebook/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the wait counts' new flip-flops, on a leaf of the arbiter's clock
  "u_arbiter.wait_count*",
  # the fixed-priority grant logic and its buffers, which oldest-first
  # arbitration replaces
  "_19326_", "_19329_", "_19330_", "_19336_", "_19337_", "_19338_", "_19339_", "_19340_",
  "_19341_", "_19342_", "_19344_", "_19346_", "_19348_", "_19350_", "_19532_", "_19535_",
  "_19536_", "_19544_", "_19545_", "_19546_", "_19552_", "_19553_", "_19554_", "_19555_",
  "_19556_", "_19557_", "_19558_", "_19559_", "_19561_", "_19562_", "_19563_", "_19564_",
  "_19582_", "_19583_", "_19590_", "_19592_", "_19593_", "_19597_", "_19598_", "_19600_",
  "_19602_", "_19604_", "_19605_", "_19606_", "_19607_", "_19608_", "_19610_", "_19611_",
  "_19613_", "_19615_", "_19633_", "_19634_", "_19635_", "_19637_", "_19639_", "_19640_",
  "_19641_", "_19642_", "_19643_", "_19649_", "_19650_", "_19651_", "_19652_", "_19653_",
  "_19655_", "_19656_", "_19682_", "_19683_", "_19685_", "_29945_", "_29946_", "_29951_",
  "_29952_", "_29957_", "_29958_", "_29973_", "_29975_", "_29977_", "_29979_", "_29983_",
  "_29984_", "_29985_", "_29986_", "_29987_", "_29988_", "_30388_", "_30390_", "_30391_",
  "_30392_", "_30393_", "_30394_", "_30395_", "_30396_", "_30397_", "_30399_", "hold11030",
  "max_length10253", "max_length10279", "max_length10287", "max_length10459", "max_length10462",
  "max_length10511", "max_length10521", "max_length10522", "max_length10525", "max_length10526",
  "max_length10531", "max_length10540", "max_length8936", "max_length8937", "max_length9095",
  "max_length9609", "max_length9875", "rebuffer3484", "rebuffer3485", "rebuffer3486",
  "rebuffer3487", "rebuffer3525", "rebuffer3574", "rebuffer3575", "rebuffer4595", "rebuffer4598",
  "rebuffer5041", "rebuffer5568", "rebuffer6014", "rebuffer6029", "rebuffer6342", "rebuffer8248",
  "rebuffer842", "rebuffer848", "rebuffer851", "rebuffer853", "rebuffer856", "rebuffer863",
  "remap6380", "remap6381", "remap6392", "remap6398", "remap6404", "remap6427",
  # an output port's buffer, which setup repair resized and legalization
  # moved out of its padding
  "output7463",
]
reason = "the ECO adds the wait counts' flip-flops on an existing clock leaf and removes the fixed-priority grant logic and its buffers; setup repair resized one port buffer, which legalization moved"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
