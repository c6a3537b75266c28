# room for the late changes
# the registers that the ECOs rewire, and the gates up to ECO_ROOM_LEVELS
# behind or ahead of them, keep empty sites on both sides, so that the new
# cells can land beside them without moving many placed cells
proc eco_room_walk {inst direction levels} {
  upvar #0 eco_room_cells cells
  if {$levels == 0} return
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set next [$other getInst]
      set master [$next getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$next getName]]} continue
      dict set cells [$next getName] $next
      eco_room_walk $next $direction [expr {$levels - 1}]
    }
  }
}

set eco_room_cells {}
foreach {direction patterns} [list in $::env(ECO_ROOM_FANIN) out $::env(ECO_ROOM_FANOUT)] {
  foreach inst [get_cells -quiet $patterns] {
    set inst [sta::sta_to_db_inst $inst]
    dict set eco_room_cells [$inst getName] $inst
    eco_room_walk $inst $direction $::env(ECO_ROOM_LEVELS)
  }
}
if {[dict size $eco_room_cells]} {
  set_placement_padding -left $::env(ECO_ROOM_PADDING) -right $::env(ECO_ROOM_PADDING) \
    -instances [get_cells [dict keys $eco_room_cells]]
  puts "eco room: [dict size $eco_room_cells] cells padded by $::env(ECO_ROOM_PADDING) sites a side"
}
