source $::env(FLOW_DIR)/place.tcl

# clock gates beside what they clock
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue

  # an SRAM gate goes to the SRAM's clock pin, a register gate to the centre of its registers
  set xs {}
  set ys {}
  set sram ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      set xs [list $x]
      set ys [list $y]
      set sram [$cell getName]
      break
    }
    set box [$cell getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
  puts "gates: [$inst getName] to ([expr {$x / double($units)}], [expr {$y / double($units)}])[expr {$sram ne "" ? " beside $sram" : ", [llength $xs] registers"}]"
}
puts "gates: $moved clock gates placed beside their loads"

estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
