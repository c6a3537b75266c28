set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set_propagated_clock [all_clocks]
load_shift_mode
set block [ord::get_db_block]

# the routed level as the start session recorded it
source $::env(STAGE_DIR)/start.tcl

# a level with no miss in the final stage's timing keeps its routed database
set handle [open $::env(FIX_MISSES)]
set misses [string trim [read $handle]]
close $handle
if {$misses eq ""} {
  puts "fix: no miss, and the routed database is kept"
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file copy -force [file rootname $::env(INPUT_DB)].def $::env(OUTPUT_DEF)
  exit
}
puts "fix: misses [join [split $misses \n] {, }]"

# a probe of the repair may alter the constraints here (flow notes, "Checks")
if {[info exists ::env(FIX_PROBE)]} {
  source $::env(FIX_PROBE)
}

# The misses are mended the way the ECO stage mends a change: cells keep
# their places, new buffers and resized cells are legalized beside them, and
# only the nets that they touch are routed again. The session times the func
# and shift modes, as sign-off does, and repairs to the flow's setup and hold
# margins, since its own timer read the top's worst hold 6.7 ps above
# OpenSTA's
source $::env(FLOW_DIR)/sram_access.tcl
remove_fillers
set routed_cells $start_cells
set routed_nets $start_nets
set rerouted {}
protect_clock_tree

# The repair rounds hang the ECO's new flip-flops on their leaves, and this
# stage has none; without the empty list the first round stopped on an unset
# variable, a path that no level's fix stage had taken
measure_clock_leaves {}
repair_rounds $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

restore_fill $start_fill
filler_placement -prefix FIX_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_wires
write_changes $::env(STAGE_DIR)
report_eco_paths $::env(STAGE_DIR)/fix_paths.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
