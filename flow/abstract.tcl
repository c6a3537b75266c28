source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# the partition is not routed yet, so its view blocks every layer it uses
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(TOP).lef
write_timing_model -library_name $::env(TOP) $::env(STAGE_DIR)/$::env(TOP).lib
