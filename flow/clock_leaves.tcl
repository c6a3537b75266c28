# clock leaves of the built tree

# the net at the root of a leaf's buffer chain, or "" behind a clock gate
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# buffers that drive flip-flop clock pins, each with its root net
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $driver [clock_root $net]]
  }
  return $leaves
}

# Timing repair upsizes flip-flops, and where they stand packed between SRAMs
# legalization can move one far from its leaf buffer (80 um in the codebook),
# whose wire then breaks the clock slew limit. Such a flip-flop moves to the
# nearest leaf of the same ungated tree; leaves of one tree share a depth and
# their arrivals differ by the tree's skew.
proc rehang_far_flops {limit} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$limit * $units}]
  set leaves [clock_leaves]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf driver root
    if {$root eq ""} continue
    set net [[$driver findITerm Y] getNet]
    set from [$driver getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![string match {*DF*} [[[$iterm getInst] getMaster] getName]]} continue
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set distance [expr {abs([$from xCenter] - $x) + abs([$from yCenter] - $y)}]
      if {$distance <= $limit} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_driver other_root
        if {$other_root ne $root || $other_driver eq $driver} continue
        set to [$other_driver getBBox]
        set other_distance [expr {abs([$to xCenter] - $x) + abs([$to yCenter] - $y)}]
        if {$other_distance < $best_distance} {
          set best $other_driver
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts "clock leaves: [[$iterm getInst] getName] from [$driver getName] ([expr {$distance / $units}] um) to [$best getName] ([expr {$best_distance / $units}] um)"
    }
  }
  puts "clock leaves: $moved flip-flops moved to a nearer leaf"
}
