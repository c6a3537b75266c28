set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# Fill ahead of the router, which then keeps clear of the decaps' first
# metal. The widest cells go first, so decaps take every gap that holds one
# and fillers close the rest; the taps stay
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# the SRAM access blockages on M5 served the router alone
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
