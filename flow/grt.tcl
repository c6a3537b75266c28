set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# estimates follow the kit's extraction rules. By the platform's layer values
# alone the global routes put the top's registers 22 ps later at FF than
# extraction does and the codebook's clock pin 9 ps later, so that hold from a
# partition into the top read some 15 ps short and took buffers it did not need
source $::env(REPAIR_HOOK)

source $::env(FLOW_DIR)/sram_access.tcl

# a route with overflow stops here, ahead of detailed routing
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# slew, load and timing repair on the global routes' wires, then the routes
# again for the cells that moved. Slew and load keep a margin, and long nets
# are cut, since global routes read a 140 um net's slew far below its
# extracted 430 ps
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 60
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
rehang_far_flops 25

# hold is repaired to the margin and no further: the margin is the project's
# room for what else may move, and on the 200 um buses from the codebook into
# the assembler the padding of ends that met it took some 1,400 buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
source $::env(FLOW_DIR)/port_buffers.tcl
check_port_buffers
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
