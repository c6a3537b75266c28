# one mode of the constraints, named as sign-off names it
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
