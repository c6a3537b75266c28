# synthesis
TOP := vqd_codebook
RTL_DIRS := common codebook
MACROS := fakeram_256x128
BLACKBOXES :=
CLOCKS := clk_core
RESETS := rst_core_n

# the crossbar and queues run register to register, so RVT and LVT suffice
VT := RVT LVT
LEAK_PRICE := 0.3

# power grid
# the sixteen SRAMs draw 80 mW, so the straps are twice as dense as the lane's
PDN_STRAP_PITCH := 2.7
MAX_ROUTING_LAYER := M6

# placement
# In the compact outline's 17.8 um band, 0.60 let the placer string the
# crossbar's select trees along the 84 um bank channels (one path ran from
# y = 95 down to 3 and up to 185 um, -32 ps after extraction); at 0.68 they
# stay by the band
PLACE_DENSITY := $(if $(filter compact,$(OUTLINE)),0.68,0.60)
PLACE_SEED := 1

# room for the late change to oldest-first arbitration: the request registers
# that feed the arbiter, the bank write flags that block it, and the two
# levels of gates after each, which hold the arbiter
ECO_ROOM_FANIN :=
ECO_ROOM_FANOUT := g_lane*.u_request.held_valid* g_lane*.u_request.held_index?0?$* \
  g_lane*.u_request.held_index?1?$* g_lane*.u_request.credits* g_lane*.u_request.in_ready* bank_write*

# scan
SCAN_END_PORTS :=
SCAN_CHAINS := clk_core {0 1 2 3 4 5 6 7 8 9}

PICTURE_RESOLUTION := 0.15
