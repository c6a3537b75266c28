# synthesis
TOP := vqd_lane
RTL_DIRS := common lane
MACROS := fakeregfile_128x64
BLACKBOXES :=
CLOCKS := clk_core
RESETS := rst_core_n

# SLVT is offered for the decode loop's S2 cone; the leakage price keeps it
# off paths with slack, and the floorplan check holds it to 28% of cells
VT := RVT LVT SLVT
LEAK_PRICE := 0.3

# power grid
# at the kit's 5.4 um pitch, one or two straps of each net crossed an SRAM and
# the drop there was 0.99% of the 1% share; at 2.7 um it is 0.30%
PDN_STRAP_PITCH := 2.7
MAX_ROUTING_LAYER := M6

# placement
# a target density well above the 46% start keeps each stage's cells together
PLACE_DENSITY := 0.62
PLACE_SEED := 1

# room for the late change, which steps the adaptation rate on a use count
# carried through the bypasses: the S2 to S3 rate and bypass-select registers,
# the S3 update registers behind the CDF write data, and two levels of gates
# ahead of each
ECO_ROOM_FANIN := u_stage2.rate3* u_stage2.base_from_update3* u_stage3.update*
ECO_ROOM_FANOUT :=

# scan
SCAN_END_PORTS :=
SCAN_CHAINS := clk_core {0 1 2 3 4 5 6 7 8 9}

PICTURE_RESOLUTION := 0.08
