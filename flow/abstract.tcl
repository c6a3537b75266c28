# one corner's view of the routed partition, on the level's final
# extraction; LIBS holds that corner alone
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF)

# port timing counts from the extracted tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner $::env(STAGE_DIR)/$::env(TOP)_$corner.lib

# the routed partition blocks every layer it uses, up to its top routing layer
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(TOP).lef
}
