source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE)
source $::env(FLOW_DIR)/eco_room.tcl

detailed_placement

# setup repair on the legal placement, then legal again; hold waits for the
# clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# congestion from a global route
global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

source $::env(FLOW_DIR)/report.tcl
write_verilog $::env(STAGE_DIR)/netlist.v

# every supply shape and cell pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
