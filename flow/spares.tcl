source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# spare module and tie cell
set module {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend module $master
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pins 0
foreach master $module {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr tie_pins
    }
  }
}
set ties_per_module [expr {int(ceil($tie_pins / double($::env(SPARE_TIE_FANOUT))))}]

# module count from the placed logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_cells
  }
}
set modules [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $logic_cells / [llength $module]))}]
set targets [get_cells -quiet $::env(SPARE_TARGETS)]
set dense [expr {[llength $targets] ? int(round($modules * $::env(SPARE_DENSE_SHARE))) : 0}]
set uniform [expr {$modules - $dense}]
puts "spares: $logic_cells logic cells, $modules modules of [llength $module] cells and $ties_per_module ties, $dense beside [llength $targets] target cells"

# Free sites, row by row. The sites next to the cells that the late
# changes rewire stay free, because they are the ECO's room
source $::env(FLOW_DIR)/eco_room.tcl
if {[dict size $eco_room_cells]} {
  set_placement_padding -left 0 -right 0 -instances [get_cells [dict keys $eco_room_cells]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_base [lindex $row_ys 0]
set row_height [expr {[lindex $row_ys 1] - $row_base}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room_padding [expr {$::env(ECO_ROOM_PADDING) * $site_width}]

proc take_span {y_min y_max x_min x_max} {
  upvar #0 taken taken rows rows row_base base row_height height
  for {set y [expr {$base + max(0, ($y_min - $base) / $height) * $height}]} {$y < $y_max} {incr y $height} {
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list $x_min $x_max]
    }
  }
}

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set pad [expr {[dict exists $eco_room_cells [$inst getName]] ? $room_padding : 0}]
  take_span [$box yMin] [$box yMax] [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

set gaps {}
dict for {y segments} $rows {
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach segment $segments {
    lassign $segment x_min x_max
    set cursor $x_min
    foreach span [concat $spans [list [list $x_max $x_max]]] {
      lassign $span low high
      if {$high <= $cursor} continue
      set low [expr {min($low, $x_max)}]
      set start [expr {$x_min + int(ceil(($cursor - $x_min) / double($site_width))) * $site_width}]
      if {$low - $start >= $site_width} {
        dict lappend gaps $y [list $start $low]
      }
      set cursor [expr {max($cursor, $high)}]
      if {$cursor >= $x_max} break
    }
  }
}

# Nearest free span that fits a cell, searched outwards row by row from
# the point; the span is split around the cell
proc take_site {x y width} {
  upvar #0 gaps gaps row_base base row_height height row_ys row_ys
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  set best_cost -1
  set center [expr {$base + int(round(($y - $base) / double($height))) * $height}]
  set reach [expr {max(abs($center - $base), abs([lindex $row_ys end] - $center))}]
  for {set offset 0} {$offset <= $reach} {incr offset $height} {
    if {$best_cost >= 0 && $offset >= $best_cost + $height} break
    foreach row_y [lsort -unique [list [expr {$center - $offset}] [expr {$center + $offset}]]] {
      if {![dict exists $gaps $row_y]} continue
      set index 0
      foreach gap [dict get $gaps $row_y] {
        lassign $gap start end
        if {$end - $start >= $width} {
          set place [expr {min(max($x - $width / 2, $start), $end - $width)}]
          set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best_cost $cost
            set best [list $row_y $index $place]
          }
        }
        incr index
      }
    }
  }
  if {$best_cost < 0} {
    error "spares: no free span of [expr {$width / double($::units)}] um"
  }
  lassign $best row_y index place
  lassign [lindex [dict get $gaps $row_y] $index] start end
  set site $::site_width
  set place [expr {$start + (($place - $start) / $site) * $site}]
  set pieces {}
  if {$place - $start >= $site} {
    lappend pieces [list $start $place]
  }
  if {$end - $place - $width >= $site} {
    lappend pieces [list [expr {$place + $width}] $end]
  }
  dict set gaps $row_y [lreplace [dict get $gaps $row_y] $index $index {*}$pieces]
  set orient ""
  foreach segment [dict get $::rows $row_y] {
    if {[lindex $segment 0] <= $place && $place < [lindex $segment 1]} {
      set orient [lindex $segment 2]
    }
  }
  return [list $place $row_y $orient]
}

proc place_spare {master name x y} {
  lassign [take_site $x $y [$master getWidth]] place row_y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Module places. Those beside the late changes take the target cells
# nearest the centroids of the targets, cut into groups along x. The
# uniform ones go to tiles of a grid of an eighth of the uniform pitch with
# room around them (three module widths of free sites in the tile and its
# eight neighbours), so that the farthest logic cell
# is as near to a module as the count allows: a farthest-point choice among
# the logic cells, improved by rounds that move each place to the middle of
# the cells it serves, each round snapped to the nearest free tiles
set module_width [expr {[$tie_master getWidth] * $ties_per_module}]
foreach master $module {
  set module_width [expr {$module_width + [$master getWidth]}]
}
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / max($uniform, 1))}]
set places {}
if {$dense} {
  set points {}
  foreach cell $targets {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  set points [lsort -real -index 0 $points]
  set size [expr {[llength $points] / double($dense)}]
  for {set i 0} {$i < $dense} {incr i} {
    set group [lrange $points [expr {int($i * $size)}] [expr {int(($i + 1) * $size) - 1}]]
    set xs 0
    set ys 0
    foreach point $group {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    # the group's member nearest its centroid, so that the module stands
    # beside a target cell even where the group spans two clusters
    set cx [expr {$xs / [llength $group]}]
    set cy [expr {$ys / [llength $group]}]
    set best {}
    foreach point $group {
      set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
    lappend places [lrange $best 1 2]
  }
}

set tile [expr {$pitch / 8.0}]
set room {}
dict for {y spans} $gaps {
  foreach span $spans {
    lassign $span start end
    dict incr room [list [expr {int(($start + $end) / 2.0 / $tile)}] [expr {int($y / $tile)}]] [expr {$end - $start}]
  }
}
set candidates {}
dict for {key free} $room {
  lassign $key column line
  set around 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set near [list [expr {$column + $dx}] [expr {$line + $dy}]]
      if {[dict exists $room $near]} {
        incr around [dict get $room $near]
      }
    }
  }
  if {$around >= 3 * $module_width} {
    lappend candidates [list [expr {($column + 0.5) * $tile}] [expr {($line + 0.5) * $tile}]]
  }
}
if {[llength $candidates] < $uniform} {
  error "spares: free sites for only [llength $candidates] of $uniform uniform modules"
}

# logic cells, merged into bins of a 25th of the pitch
set bin [expr {max($pitch / 25.0, 1.0)}]
set cell_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict set cell_bins [list [expr {int([$box xCenter] / $bin)}] [expr {int([$box yCenter] / $bin)}]] 1
}
set cells {}
foreach key [dict keys $cell_bins] {
  lassign $key column line
  lappend cells [list [expr {($column + 0.5) * $bin}] [expr {($line + 0.5) * $bin}]]
}

proc nearest_candidate {x y taken} {
  set best -1
  set best_distance 0
  set index 0
  foreach candidate $::candidates {
    if {![dict exists $taken $index]} {
      lassign $candidate cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# nearest place of each cell: distance and index
proc serve {places} {
  set result {}
  foreach point $::cells {
    lassign $point x y
    set best_distance -1
    set best 0
    set index 0
    foreach place $places {
      set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lappend result [list $best_distance $best]
  }
  return $result
}

proc farthest {served} {
  set worst -1
  set worst_index 0
  set index 0
  foreach entry $served {
    if {[lindex $entry 0] > $worst} {
      set worst [lindex $entry 0]
      set worst_index $index
    }
    incr index
  }
  return [list $worst $worst_index]
}

# distinct tiles with room nearest to free points
proc snap {points} {
  set taken {}
  set result {}
  foreach point $points {
    set index [nearest_candidate {*}$point $taken]
    dict set taken $index 1
    lappend result [lindex $::candidates $index]
  }
  return $result
}

set chosen {}
if {$uniform} {
  # farthest-point start on the logic cells themselves, then rounds that
  # move each place to the middle of the cells that it serves; each round
  # is snapped to tiles with room, and the best snapped round is kept
  set free {}
  for {set i 0} {$i < $uniform} {incr i} {
    if {[llength [concat $places $free]]} {
      lassign [farthest [serve [concat $places $free]]] worst far
      lappend free [lindex $cells $far]
    } else {
      lappend free [list [$core xCenter] [$core yCenter]]
    }
  }
  set chosen [snap $free]
  set worst [lindex [farthest [serve [concat $places $chosen]]] 0]
  puts "spares: farthest-point start, farthest logic cell [format %.1f [expr {$worst / $units}]] um"
  for {set round 1} {$round <= 20} {incr round} {
    set boxes {}
    foreach entry [serve [concat $places $free]] point $cells {
      set owner [expr {[lindex $entry 1] - [llength $places]}]
      if {$owner < 0} continue
      lassign $point x y
      if {[dict exists $boxes $owner]} {
        lassign [dict get $boxes $owner] x0 y0 x1 y1
        dict set boxes $owner [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      } else {
        dict set boxes $owner [list $x $y $x $y]
      }
    }
    set moved {}
    for {set i 0} {$i < $uniform} {incr i} {
      if {[dict exists $boxes $i]} {
        lassign [dict get $boxes $i] x0 y0 x1 y1
        lappend moved [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      } else {
        lappend moved [lindex $free $i]
      }
    }
    set free $moved
    set snapped [snap $free]
    set snapped_worst [lindex [farthest [serve [concat $places $snapped]]] 0]
    if {$snapped_worst < $worst} {
      set chosen $snapped
      set worst $snapped_worst
    }
  }
  puts "spares: best of 20 rounds, farthest logic cell [format %.1f [expr {$worst / $units}]] um, pitch [format %.1f [expr {$pitch / $units}]] um"
}
set places [concat $chosen $places]

# Modules: ties first, at the module's place, then the cells around them.
# Every input is tied low and every output left open
set report [open $::env(STAGE_DIR)/spares.txt w]
puts $report "module x_um y_um kind cells"
set index 0
foreach place $places {
  lassign $place x y
  set ties {}
  for {set k 0} {$k < $ties_per_module} {incr k} {
    set tie [place_spare $tie_master spare_${index}_tie$k $x $y]
    set net [odb::dbNet_create $block spare_${index}_low$k]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties $net
  }
  set pin 0
  set cell 0
  foreach master $module {
    set inst [place_spare $master spare_${index}_$cell $x $y]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$pin / $::env(SPARE_TIE_FANOUT)}]]
      incr pin
    }
    $inst setDoNotTouch 1
    incr cell
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%d %.2f %.2f %s %d" $index [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {$index < $uniform ? "uniform" : "dense"}] [expr {$cell + $ties_per_module}]]
  incr index
}
close $report
global_connect
check_placement -verbose
puts "spares: $index modules placed, [expr {$index * [llength $module]}] spare cells"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
