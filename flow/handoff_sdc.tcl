# one mode's constraints with every figure resolved, read on the routed
# level's extracted tree so that port delays count from its mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT_SDC)
