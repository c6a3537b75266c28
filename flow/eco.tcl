set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set_propagated_clock [all_clocks]
load_shift_mode

set block [ord::get_db_block]

# revision A's routed level, as the start session recorded it
source $::env(STAGE_DIR)/start.tcl

# Setup repair aims at zero, since a partition's timing view takes its worst
# internal path as the clock's minimum period. Hold repair aims at revision
# A's worst hold in either mode where that is below the margin, so that it
# mends what the change cost and pads nothing else
set setup_aim 0.0
set hold_aim [expr {min($::env(HOLD_MARGIN), [summary_figure $::env(REFERENCE_FAST) hold_wns_ps],
  [summary_figure $::env(REFERENCE_SHIFT_FAST) hold_wns_ps])}]
puts "eco: repair aims at setup [format %.1f $setup_aim] ps and hold [format %.1f $hold_aim] ps"

# with no edit, and timing at its aims, the level stays as it is
if {$::env(INPUT_DB) eq $::env(START_DB) && ![llength $::env(ECO_EDIT)]} {
  extract_wires
  set start_setup [worst_slack -max]
  set start_hold [worst_slack -min]
  puts "eco: no edit; setup WNS [format %.1f $start_setup] ps, hold WNS [format %.1f $start_hold] ps, aims $setup_aim and $hold_aim ps"
  if {$start_setup >= $setup_aim && $start_hold >= $hold_aim} {
    puts "eco: timing meets its aims, and the database is kept"
    set rerouted {}
    write_changes $::env(STAGE_DIR)
    file copy -force $::env(CHAIN_REPORT) $::env(STAGE_DIR)/chains.txt
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    exit
  }
}

# edit
source $::env(FLOW_DIR)/sram_access.tcl
remove_fillers
global_route -start_incremental
foreach script $::env(ECO_EDIT) {
  source $script
}
set added [added_cells]
puts "eco: the edit adds [llength $added] cells and removes [llength [removed_cells]]"

# new flip-flops on clock leaves and chains
set added [swap_scan_twins $added]
seed_places $added
set chains [trace_chains]
set flops [lmap inst $added {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
measure_clock_leaves $flops
hang_new_flops
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    join_scan_enable $flop
  }
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    set chains [join_chain $flop $chains]
  }
}
write_chain_report [trace_chains] $::env(CHAIN_REPORT) $::env(STAGE_DIR)/chains.txt

# placement and incremental routing
set routed_cells $start_cells
set routed_nets $start_nets
set rerouted {}
place_changes
hang_new_flops
route_changes

# setup and hold repair on extracted wires, with the repair settings that
# the ECO names
protect_clock_tree
if {$::env(ECO_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(ECO_OPT_CONFIG)
}
repair_rounds $setup_aim $hold_aim

# the M5 blockages over the SRAM pins served the router alone
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# fill
restore_fill $start_fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# record of the changes
extract_wires
write_changes $::env(STAGE_DIR)
report_eco_paths $::env(STAGE_DIR)/eco_paths.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
