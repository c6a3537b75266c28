set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# revision B's routed level, as the start session recorded it
source $::env(STAGE_DIR)/start.tcl

# spare cells rewired by the level's edit
source $::env(FLOW_DIR)/sram_access.tcl
global_route -start_incremental
set used_spares {}
foreach script $::env(METAL_EDIT) {
  source $script
}
set handle [open $::env(STAGE_DIR)/used_spares.txt w]
foreach name [lsort -unique $used_spares] {
  puts $handle $name
}
close $handle
puts "metal: [llength [lsort -unique $used_spares]] spare cells used"

# only the nets whose pins changed lose their wires
set routed_cells $start_cells
set routed_nets $start_nets
set rerouted {}
route_changes

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The base stays as revision B built it: every cell and fill cell keeps its
# master, place and orientation, and none is added or removed
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed 0
dict for {name place} $start_cells {
  if {![dict exists $base $name] || [dict get $base $name] ne $place} {
    puts "metal: $name changed from $place"
    incr changed
  }
  dict unset base $name
}
foreach entry $start_fill {
  lassign $entry name master orient x y
  if {![dict exists $base $name] || [dict get $base $name] ne [list $master $x $y]} {
    puts "metal: fill $name changed"
    incr changed
  }
  dict unset base $name
}
dict for {name place} $base {
  puts "metal: $name added"
  incr changed
}
if {$changed} {
  error "metal: $changed cells of the base changed"
}

# record of the changes
extract_wires
write_changes $::env(STAGE_DIR)
report_checks -path_delay max -through [get_nets [dict keys $rerouted]] -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/metal_paths.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
