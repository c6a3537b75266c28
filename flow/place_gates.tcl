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

# output registers beside their pins
# the gated entries carry no load multiplexer, so the placer draws them and
# the queues' output registers toward the crossbar, 100 um from the ret_ pins
# that the output budget of 211.6 ps must reach
proc driving_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    set master [$cell getMaster]
    if {[$master isSequential]} {
      return $cell
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      return [driving_register [[lindex $inputs 0] getNet]]
    }
  }
  return ""
}

set core [$block getCoreArea]
set placed 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set register [driving_register [$port getNet]]
  if {$register eq ""} continue
  set box [$port getBBox]
  set master [$register getMaster]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $register setLocation $x $y
  incr placed
}
puts "gates: $placed output registers placed beside their pins"

estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/report.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
