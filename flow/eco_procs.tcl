# extracted wires at every corner of each mode; the kit has one set of
# extraction rules
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(STAGE_DIR)/parasitics.spef
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner [get_property $scene name] $spef
  }
}

# The func mode's constraints move under a mode of that name, and the shift
# mode's join them with corners of their own, so that repair and the slack
# figures take both modes. The shift mode times scan setup at its own slow
# clock, and the func mode cuts it.
proc load_shift_mode {} {
  set ::env(SIGNOFF_MODE) func
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  set ::env(SIGNOFF_MODE) shift
  read_sdc -mode shift $::env(SDC)
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  set_propagated_clock [all_clocks]
  set_mode func
  set ::env(SIGNOFF_MODE) func
}

proc summary_figure {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "eco: no $name in $path"
  }
  return $value
}

# pins of a net, as names
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# fillers and decaps
proc is_fill {master} {
  expr {$master in $::env(FILL_CELLS) || $master in $::env(DECAP_CELLS)}
}

# every cell but the fill, with its master and place
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    dict set places [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $places
}

proc added_cells {} {
  global start_cells
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    if {[is_fill [[$inst getMaster] getName]]} continue
    lappend added $inst
  }
  return $added
}

proc removed_cells {} {
  global start_cells
  set block [ord::get_db_block]
  lmap name [dict keys $start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}
}

# each new DFFHQN becomes its SDFH twin under the same name, as in the scan
# stage; SE and SI are joined once the flip-flop has a place
proc swap_scan_twins {cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set result {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive threshold]} {
      lappend result $inst
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$twin eq "NULL"} {
      error "eco: no scan twin of $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    lappend result $flop
  }
  return $result
}

# a new cell that the edit left without a place starts at the mean of the
# placed pins that it shares a signal net with; clock and scan pins don't count
proc seed_places {cells} {
  set block [ord::get_db_block]
  set pending [lmap inst $cells {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
  for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
      }
      if {![llength $xs]} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
    set pending $left
  }
  set core [$block getCoreArea]
  foreach inst $pending {
    puts "eco: warning: [$inst getName] shares no net with a placed cell and starts at the core's centre"
    $inst setLocation [$core xCenter] [$core yCenter]
    $inst setPlacementStatus PLACED
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock port behind a clock net, through the tree's buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the nets below a clock gate's output, or below the clock port where no
# gate stands, that clock flip-flops, each with its driver
proc clock_leaf_nets {net} {
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}
}

# clock wire capacitance in fF a database unit
proc clock_wire_load {} {
  expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_load {iterm} {
  set pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  expr {$pin eq "" ? 0.0 : [get_property $pin capacitance]}
}

# new flip-flops of the edit, none in the fix stage
set new_flops {}

# The load in fF of each leaf of the new flip-flops' trees, with the new
# flip-flops off their leaves: pin capacitance and the routed wire at the
# clock wire's capacitance. The extractor can't serve here, since the edit's
# nets still carry revision A's wires; on the compact codebook's leaves this
# wire load came within 1.1 fF of the final stage's extraction.
proc measure_clock_leaves {flops} {
  global new_flops clock_nets start_loads
  set new_flops $flops
  set clock_nets {}
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      error "eco: [$flop getName] has no clock"
    }
    dict set clock_nets [$flop getName] [$clock getNet]
    $clock disconnect
  }
  set wire_load [clock_wire_load]
  set start_loads {}
  foreach net [lsort -unique [dict values $clock_nets]] {
    foreach leaf [clock_leaf_nets $net] {
      set load 0.0
      foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [expr {$load + [pin_load $iterm]}]
        }
      }
      if {[$leaf getWire] ne "NULL"} {
        set load [expr {$load + [[$leaf getWire] getLength] * $wire_load}]
      }
      dict set start_loads [$leaf getName] $load
    }
  }
}

# The new flip-flops hang on their leaves again from the start's loads,
# after each placement too: legalization and repair move and resize them,
# and at the compact codebook they ended up to 47 um from the leaf buffer
# that their first places had chosen
proc hang_new_flops {} {
  global new_flops start_loads leaf_loads
  set leaf_loads $start_loads
  foreach flop $new_flops {
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
  }
  foreach flop $new_flops {
    join_clock_leaf $flop
  }
}

# A new flip-flop hangs on the nearest leaf of its gate's tree that has room
# for it: its clock pin and a wire from the leaf's nearest pin may not take
# the leaf's load past that of the tree's largest leaf. Eight new flip-flops
# on the one nearest leaf took the compact codebook's clock pins from 33 to
# 55 ps at TT, against a limit of 60.
proc join_clock_leaf {flop} {
  global clock_nets leaf_loads
  set clock [$flop findITerm CLK]
  set leaves [clock_leaf_nets [dict get $clock_nets [$flop getName]]]
  set bound [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $leaf_loads [$leaf getName]}]]
  set pin_load [pin_load $clock]
  set wire_load [clock_wire_load]
  set candidates {}
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    set reach [distance $driver $flop]
    foreach iterm [$leaf getITerms] {
      set reach [expr {min($reach, [distance [$iterm getInst] $flop])}]
    }
    set load [dict get $leaf_loads [$leaf getName]]
    lappend candidates [list [distance $driver $flop] $leaf $load [expr {$load + $pin_load + $reach * $wire_load}]]
  }
  if {![llength $candidates]} {
    error "eco: [$flop getName] finds no clock leaf"
  }
  set choice ""
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[lindex $candidate 3] <= $bound} {
      set choice $candidate
      break
    }
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -real -index 3 $candidates] 0]
    puts "eco: warning: no leaf has room for [$flop getName], which takes the least loaded one"
  }
  lassign $choice leaf_distance best before after
  $clock connect $best
  dict set leaf_loads [$best getName] $after
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts "eco: [$flop getName] clocked from [$best getName], [format %.1f [expr {$leaf_distance / double($units)}]] um from its buffer,\
    load [format %.1f $before] fF before and [format %.1f $after] fF after, bound [format %.1f $bound] fF"
}

# SE joins the net of the scan enable tree, of scan_en's polarity, whose
# driver is nearest; repair left inverter pairs in that tree
proc join_scan_enable {flop} {
  set block [ord::get_db_block]
  set best ""
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set driver [driver_of $net]
    if {!$enables || $inverted || $driver eq ""} continue
    set net_distance [distance $driver $flop]
    if {$best eq "" || $net_distance < $best_distance} {
      set best $net
      set best_distance $net_distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable net for [$flop getName]"
  }
  [$flop findITerm SE] connect $best
}

# the scan flip-flop or scan_out port that a chain net leads to, through
# buffers and inverters
proc chain_step {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list out $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return none
}

# members of each chain of the level, from its scan_in port to its scan_out
# port; chains through partitions are theirs
proc trace_chains {} {
  global chain_domains
  set block [ord::get_db_block]
  set chains {}
  foreach index [dict keys $chain_domains] {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      error "eco: no port scan_in\[$index\]"
    }
    set members {}
    set net [$bterm getNet]
    while {1} {
      lassign [chain_step $net] kind next
      if {$kind eq "out"} break
      if {$kind ne "flop" || [llength $members] > 100000} {
        error "eco: chain $index stops at net [$net getName]"
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "eco: chain $index stops at [$next getName], whose QN is open"
      }
    }
    dict set chains $index $members
  }
  return $chains
}

proc read_chain_report {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    dict set rows [lindex $fields 0] $fields
  }
  return $rows
}

# the traced chains must be those of the scan stage's report
proc check_chain_report {chains path} {
  set rows [read_chain_report $path]
  dict for {index members} $chains {
    lassign [dict get $rows $index] - domain length first last
    set traced [list [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    if {$traced ne [list $length $first $last]} {
      error "eco: chain $index traced as $traced, $path gives $length $first $last"
    }
  }
  puts "eco: [dict size $chains] chains traced as $path gives them"
}

# A new flip-flop goes into the chain of its clock after the member nearest
# it, never after the last member, so that each chain keeps its ends and its
# bound of SCAN_MAX_LENGTH. It takes the net that fed the next member's SI,
# and its QN feeds that SI.
proc join_chain {flop chains} {
  global chain_domains
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  set best ""
  dict for {index members} $chains {
    if {[dict get $chain_domains $index] ne $domain || [llength $members] >= $::env(SCAN_MAX_LENGTH)} continue
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member_distance [distance [lindex $members $position] $flop]
      if {$best eq "" || $member_distance < $best_distance} {
        set best [list $index $position]
        set best_distance $member_distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $domain has room for [$flop getName]"
  }
  lassign $best index position
  set members [dict get $chains $index]
  set input [[lindex $members [expr {$position + 1}]] findITerm SI]
  set net [$input getNet]
  $input disconnect
  [$flop findITerm SI] connect $net
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
  }
  $input connect [$output getNet]
  puts "eco: [$flop getName] joins chain $index after [[lindex $members $position] getName]"
  dict set chains $index [linsert $members [expr {$position + 1}] $flop]
  return $chains
}

proc write_chain_report {chains from to} {
  set rows [read_chain_report $from]
  dict for {index members} $chains {
    if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
      error "eco: chain $index holds [llength $members] flip-flops, over $::env(SCAN_MAX_LENGTH)"
    }
  }
  set handle [open $to w]
  puts $handle "chain\tdomain\tlength\tfirst\tlast\tlast_is_first_stage"
  dict for {index members} $chains {
    set row [dict get $rows $index]
    puts $handle [join [lreplace $row 2 4 [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]] "\t"]
  }
  close $handle
}

# The cells that the edit or repair added are placed with every other cell
# LOCKED, and PLACED again after, so that only they move. Resized cells stay
# where they are unless that leaves no legal placement; then they are freed,
# and after them the cells near the new ones in widening rings, up to
# ECO_MAX_MOVED freed cells in all.
proc place_changes {} {
  global start_cells
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added {}
  set resized {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend added $inst
      continue
    }
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {![llength $added] && ![llength $resized]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    return
  }
  set freed 0
  foreach radius {none 0 2 4 8} {
    if {$radius ne "none"} {
      foreach inst $resized {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
    if {$radius ne "none" && $radius > 0} {
      set reach [expr {$radius * $units}]
      foreach inst $locked {
        if {[$inst getPlacementStatus] ne "LOCKED"} continue
        foreach cell $added {
          if {[distance $inst $cell] <= $reach} {
            $inst setPlacementStatus PLACED
            incr freed
            break
          }
        }
        if {$freed >= $::env(ECO_MAX_MOVED)} break
      }
    }
    set failed [catch {
      detailed_placement -report_file_name $::env(STAGE_DIR)/unplaced.txt
      check_placement -verbose
    } message]
    if {!$failed} break
    puts "eco: legalization with $freed cells freed ($radius): $message"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco: no legal place for the new cells with $freed cells freed"
  }
  puts "eco: legalization freed $freed cells"
}

proc detailed_route_changes {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    # A pin without an access point stops the router, also on nets that the
    # change did not touch. Those nets lose their wires too, and the route
    # runs again.
    set nets {}
    foreach {- name pin} [regexp -all -inline {(\S+)/(\S+)} $message] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {![dict size $nets]} {
      error $message
    }
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $name loses its wires for a pin without access"
    }
    global_route -end_incremental
  }
  error "eco: detailed routing stopped $attempt times"
}

# Nets of cells that are new, moved or resized, and nets whose pins changed,
# lose their wires and are routed again; the rest keep theirs. Repair takes
# the wires off each net that it tries, also where it takes the try back,
# so a net that was routed at the start and has no wire now is routed too.
proc route_changes {} {
  global routed_cells routed_nets rerouted start_unrouted
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [list $master {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
      dict set nets $name $net
    } elseif {[$net getWire] eq "NULL" && ![dict exists $start_unrouted $name]} {
      dict set nets $name $net
    }
  }
  # An edit made in a session of its own is not known to the global router,
  # so one pin of each net is taken off and put back, which marks the net
  # for the incremental route
  set count 0
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # a port net, kept from repair, is let go for the moment
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} continue
      $iterm disconnect
      $iterm connect $net
      break
    }
    $net setDoNotTouch $kept
    dict set rerouted $name 1
    incr count
  }
  puts "eco: $count nets routed again"
  global_route -end_incremental
  if {$count} {
    detailed_route_changes
  }

  set routed_cells [cell_places]
  set routed_nets {}
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# Sizing keeps a cell's origin, so a mirrored or rotated cell that repair
# resizes, or resizes and takes back, shifts by the change of width. Every
# cell that repair shifted goes back to where the last route left it, and
# legalization moves it only if it must.
proc undo_repair_moves {} {
  global routed_cells
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} continue
    set place [lrange [dict get $routed_cells $name] 1 2]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr count
    }
  }
  puts "eco: $count cells that repair shifted are back in their places"
}

source $::env(FLOW_DIR)/port_buffers.tcl

# rounds of setup and hold repair on extracted wires, each placing and
# routing what it changed, until both meet their aims
proc repair_rounds {setup_aim hold_aim} {
  for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    extract_wires
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "eco: round $round, setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps,\
      shift mode hold WNS [format %.1f [worst_slack -min -scene shift_fast]] ps"
    if {$setup >= $setup_aim && $hold >= $hold_aim} break
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_aim -skip_last_gasp {*}$::env(ECO_REPAIR_OPTIONS)
    repair_timing -hold -hold_margin $hold_aim {*}$::env(ECO_REPAIR_OPTIONS) {*}$::env(ECO_HOLD_OPTIONS)
    check_port_buffers
    undo_repair_moves
    place_changes
    hang_new_flops
    route_changes
  }
}

# buffers and gates of every clock tree keep their cells through repair
proc protect_clock_tree {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property [get_property $clock sources] full_name] {
      lappend pending [[$block findBTerm $source] getNet]
    }
  }
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      $inst setDoNotTouch 1
      incr count
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  puts "eco: $count clock tree cells kept as built"
}

# fillers of the start go back where no cell took their place
proc restore_fill {fill} {
  global start_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list $master {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $fill {
    lassign $entry name master orient x y
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span left end
        if {$left < $right && $end > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: $restored of [llength $fill] fillers of the start kept"
}

# what the ECO changed against the start, in the terms of sign-off's [frozen]
proc write_changes {folder} {
  global start_cells rerouted
  set block [ord::get_db_block]
  set now [cell_places]
  set lists {added {} removed {} resized {} moved {}}
  dict for {name place} $now {
    if {![dict exists $start_cells $name]} {
      dict lappend lists added $name
      continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $start 0] ne [lindex $place 0]} {
      dict lappend lists resized $name
    }
    if {[lrange $start 1 2] ne [lrange $place 1 2]} {
      dict lappend lists moved $name
    }
  }
  dict for {name place} $start_cells {
    if {![dict exists $now $name]} {
      dict lappend lists removed $name
    }
  }
  set handle [open $folder/changes.txt w]
  dict for {kind names} $lists {
    foreach name [lsort $names] {
      puts $handle "$kind\t$name\t[lindex [dict get [expr {$kind eq "removed" ? $start_cells : $now}] $name] 0]"
    }
  }
  foreach name [lsort [dict keys $rerouted]] {
    if {[$block findNet $name] ne "NULL"} {
      puts $handle "rerouted\t$name"
    }
  }
  close $handle
  set handle [open $folder/summary.txt w]
  dict for {kind names} $lists {
    puts $handle "cells_$kind [llength $names]"
    puts "eco: cells_$kind [llength $names]"
  }
  set nets [llength [lmap name [dict keys $rerouted] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
  puts $handle "nets_rerouted $nets"
  puts $handle "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $handle "hold_wns_ps [format %.1f [worst_slack -min]]"
  close $handle
  puts "eco: nets_rerouted $nets"
}

# worst paths through the cells that the ECO added
proc report_eco_paths {path} {
  set names [lmap inst [added_cells] {$inst getName}]
  if {![llength $names]} {
    close [open $path w]
    return
  }
  set cells [get_cells $names]
  report_checks -path_delay max -through $cells -group_path_count 10 -digits 1 > $path
  report_checks -path_delay min -through $cells -group_path_count 10 -digits 1 >> $path
}
