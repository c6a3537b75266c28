source $::env(FLOW_DIR)/load.tcl

# taps at a 25 um step, inside the kit's 30 um reach; the same cell closes
# each row piece
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
global_connect

# every supply shape and cell pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
