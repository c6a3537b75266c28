source $::env(FLOW_DIR)/load.tcl

source $::env(STAGE_DIR)/pin_places.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
