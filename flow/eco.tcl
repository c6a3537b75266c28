set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $::env(STAGE_DIR)

# the routed level before the edit
set start_cells {}
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    lappend start_fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation]]
  } else {
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
}
set start_nets {}
set start_unrouted {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
  if {[$net getWire] eq "NULL"} {
    dict set start_unrouted [$net getName] 1
  }
}
set chain_domains {}
dict for {index row} [read_chain_report $::env(CHAIN_REPORT)] {
  dict set chain_domains $index [lindex $row 1]
}
check_chain_report [trace_chains] $::env(CHAIN_REPORT)

# Repair aims at revision A's worst slack where that is below the margin, as
# its final timing gave it, so that repair mends what the change cost and
# leaves the rest of the level alone
set setup_aim [expr {min(0.0, [summary_figure $::env(REFERENCE_SLOW) setup_wns_ps])}]
set hold_aim [expr {min($::env(HOLD_MARGIN), [summary_figure $::env(REFERENCE_FAST) hold_wns_ps])}]
extract_wires
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts "eco: start setup WNS [format %.1f $start_setup] ps, hold WNS [format %.1f $start_hold] ps, aims $setup_aim and $hold_aim ps"

# with no edit and timing at its aims the level stays as it is
if {![llength $::env(ECO_EDIT)] && $start_setup >= $setup_aim && $start_hold >= $hold_aim} {
  puts "eco: no edit, and timing meets its aims; the database is kept"
  set rerouted {}
  write_changes $::env(STAGE_DIR)
  file copy -force $::env(CHAIN_REPORT) $::env(STAGE_DIR)/chains.txt
  write_db $::env(OUTPUT_DB)
  write_def $::env(OUTPUT_DEF)
  exit
}

# logic edit
source $::env(FLOW_DIR)/sram_access.tcl
remove_fillers
global_route -start_incremental
foreach script $::env(ECO_EDIT) {
  source $script
}
set added [added_cells]
puts "eco: the edit adds [llength $added] cells and removes [llength [removed_cells]]"

# New flip-flops take their scan twins and a place near the logic they
# serve. Each hangs on a leaf of its clock gate's tree, the nearest one
# unless the edit chose a leaf, and joins the nearest chain unless the edit
# stitched it
set added [swap_scan_twins $added]
seed_places $added
set chains [trace_chains]
foreach flop $added {
  if {![string match SDFH* [[$flop getMaster] getName]]} continue
  join_clock_leaf $flop
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    join_scan_enable $flop
  }
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    set chains [join_chain $flop $chains]
  }
}
write_chain_report [trace_chains] $::env(CHAIN_REPORT) $::env(STAGE_DIR)/chains.txt

set routed_cells $start_cells
set routed_nets $start_nets
set rerouted {}
place_changes
route_changes

# setup and hold repair on extracted wires; each round's changes are placed
# and routed as the edit's were, and the clock tree stays as built
protect_clock_tree
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  extract_wires
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "eco: round $round, setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
  if {$setup >= $setup_aim && $hold >= $hold_aim} break
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_aim -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
  repair_timing -hold -hold_margin $hold_aim {*}$::env(ECO_REPAIR_OPTIONS) {*}$::env(ECO_HOLD_OPTIONS)
  place_changes
  route_changes
}

# the M5 blockages over the SRAM pins served the router alone
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# fillers of the start stay where nothing took their place, the rest of each
# row is filled anew
restore_fill $start_fill
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_wires
write_changes $::env(STAGE_DIR)
report_eco_paths $::env(STAGE_DIR)/eco_paths.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
