# M5 is kept off the SRAM pin column: a via dropped from M5 onto one of the
# 24 nm M4 pins breaks the end-of-line rule against the macro's M4
# obstruction, so the router enters each pin along M4 from outside
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(PARTITIONS)} continue
  set left ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {$left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set reach [expr {round(0.1 * $units)}]
  odb::dbObstruction_create $block $m5 [expr {$left - $reach}] $bottom [expr {$right + $reach}] $top
}
