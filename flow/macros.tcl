source $::env(FLOW_DIR)/load.tcl

source $::env(STAGE_DIR)/macro_places.tcl

# rows stop a halo short of each macro, which keeps its pins free for
# routing and hold buffers
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
