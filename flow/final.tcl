set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $::env(OUTPUT_DB)].v
