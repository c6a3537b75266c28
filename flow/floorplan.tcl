source $::env(FLOW_DIR)/load.tcl
source $::env(STAGE_DIR)/floorplan_size.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M7 bands kept free for the chip's NoC links
if {[info exists m7_reserved]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $m7_reserved period width
  for {set x 0} {$x < [$die xMax]} {incr x [expr {round($period * $units)}]} {
    set right [expr {min($x + round($width * $units), [$die xMax])}]
    odb::dbObstruction_create $block $layer $x [$die yMin] $right [$die yMax]
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
