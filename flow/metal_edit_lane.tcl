# Revision C's rate classes from the count register's next state u, on
# spare gates:
#   class 0, u < 16          BUF (NOR3 (u6, u5, u4))
#   class 1, 16 <= u < 48    BUF (NOR2 (u6, XNOR2 (u5, u4)))
#   class 2, u >= 48         INV (AOI21 (u5, u4, u6))
# The next-state bits are the D nets of count3[6:4]. Each class drives the
# four copies of its rate register bit (rate3[i] holds class i mod 3), which
# leave revision B's gates; those gates stay in place without loads. The
# copies span 82 um, so the two NOR outputs get a buffer each, the second
# from the next module: unbuffered they lost their margin at about 23 fF of
# wire, little more than revision B's 15 fF.

set units [$block getDbUnitsPerMicron]

proc flop_named {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "metal: $pattern matches [llength $cells] cells"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# spare modules whose every cell is still tied, by distance from a point
proc free_modules {x y} {
  set block [ord::get_db_block]
  set modules {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] - module index]} continue
    dict lappend modules $module $inst
  }
  set ranked {}
  dict for {module cells} $modules {
    set free 1
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low* [$net getName]])} {
          set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set free 0
        }
      }
    }
    if {!$free} continue
    lassign [center $cells] mx my
    lappend ranked [list [expr {abs($mx - $x) + abs($my - $y)}] $module $cells]
  }
  lsort -real -index 0 $ranked
}

# a pin of a spare leaves its tie for a logic net
proc rewire {inst pin net} {
  global used_spares
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  if {$old ne "NULL" && [string match spare_*_low* [$old getName]]} {
    $old setDoNotTouch 1
  }
  lappend used_spares [$inst getName]
}

proc output_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  rewire $inst Y $net
  return $net
}

# next-state bits and rate registers
foreach bit {4 5 6} {
  set flop [flop_named "u_stage2.count3\\\[$bit\\\]*"]
  set u($bit) [[$flop findITerm D] getNet]
  puts "metal: u$bit is [$u($bit) getName]"
}
set rate_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend rate_flops [flop_named "u_stage2.rate3\\\[$bit\\\]*"]
}

# The gates come from the free module nearest the rate registers and the
# count bits together, so that no wire is longer than it must be
lassign [center [concat $rate_flops [lmap bit {4 5 6} {flop_named "u_stage2.count3\\\[$bit\\\]*"}]]] x y
set ranked [free_modules $x $y]
if {[llength $ranked] < 2} {
  error "metal: fewer than two free spare modules"
}
set kinds {}
foreach entry [lrange $ranked 0 1] {
  lassign $entry distance module cells
  puts "metal: module $module, [format %.1f [expr {$distance / double($units)}]] um from the registers' centre"
  foreach cell $cells {
    dict lappend kinds [regsub {_ASAP7.*} [[$cell getMaster] getName] {}] $cell
  }
}
set module [lindex $ranked 0 1]

# cells of the nearest module first, then of the next
proc take {kind} {
  upvar kinds kinds
  set cells [dict get $kinds $kind]
  dict set kinds $kind [lrange $cells 1 end]
  return [lindex $cells 0]
}

set nor3 [take NOR3x1]
rewire $nor3 A $u(6)
rewire $nor3 B $u(5)
rewire $nor3 C $u(4)
set buffer [take BUFx4]
rewire $buffer A [output_net $nor3 metal_rate_below16]
set class(0) [output_net $buffer metal_rate_class0]

set xnor [take XNOR2x1]
rewire $xnor A $u(5)
rewire $xnor B $u(4)
set equal [output_net $xnor metal_count_equal]
set nor2 [take NOR2x1]
rewire $nor2 A $u(6)
rewire $nor2 B $equal
set buffer [take BUFx4]
rewire $buffer A [output_net $nor2 metal_rate_middle]
set class(1) [output_net $buffer metal_rate_class1]

set aoi [take AOI21x1]
rewire $aoi A1 $u(5)
rewire $aoi A2 $u(4)
rewire $aoi B $u(6)
set below [output_net $aoi metal_rate_below48]
set inverter [take INVx2]
rewire $inverter A $below
set class(2) [output_net $inverter metal_rate_class2]

# rate registers onto the new classes
for {set bit 0} {$bit < 12} {incr bit} {
  set d [[lindex $rate_flops $bit] findITerm D]
  $d disconnect
  $d connect $class([expr {$bit % 3}])
}
puts "metal: rate3\[11:0\] take classes 0 to 2 from modules [lindex $ranked 0 1] and [lindex $ranked 1 1]"
