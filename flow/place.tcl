source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE)
source $::env(FLOW_DIR)/eco_room.tcl

# timing-driven spreading buffers and sizes on the way; the density leaves
# room for the clock tree and the late ECOs near each stage
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
repair_design

source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
