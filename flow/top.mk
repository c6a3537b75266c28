# synthesis
TOP := vqd_top
RTL_DIRS := common lane codebook top
MACROS := vqd_lane vqd_codebook
BLACKBOXES := vqd_lane vqd_codebook
CLOCKS := clk_core clk_fab
RESETS := rst_core_n rst_fab_n

# the top's paths run register to register through strips and channels, so
# RVT and LVT suffice
VT := RVT LVT
LEAK_PRICE := 0.3

# power grid
# supply pins and straps on M7, which the partitions' M6 pins meet
PDN_STRAP_PITCH := 5.4
MAX_ROUTING_LAYER := M7

# placement
PLACE_DENSITY := 0.60
PLACE_SEED := 1

# no late change reaches the top
ECO_ROOM_FANIN :=
ECO_ROOM_FANOUT :=

# scan
# chains 0 and 1 are the FIFO's write side and 2 to 8 the top's clk_core
# registers; 9 to 58 pass through to the partitions
SCAN_CHAINS := clk_fab {0 1} clk_core {2 3 4 5 6 7 8}
# each chain begins and ends on a register of the functional ports' paths,
# whose clock arrival the port budgets already count on
SCAN_END_PORTS := vec_* err_* bs_t*

PICTURE_RESOLUTION := 0.25

# the view shows the M7 bands kept for the NoC open
ABSTRACT_OPTIONS := --free_bands M7
