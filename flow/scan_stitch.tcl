source $::env(FLOW_DIR)/load.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the instance behind a net's driver, through buffers and inverters; a port
# gives its name
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# removes a net that drives nothing, and its drivers back to the first
# cell that still drives something else
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

proc distance {inst box} {
  set cell [$inst getBBox]
  expr {abs([$cell xMin] - [$box xMin]) + abs([$cell yMin] - [$box yMin])}
}

# flip-flops of each clock, as the constraints define the clocks
set domain_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![scan_flop $inst]} continue
    if {[dict exists $domain_of [$inst getName]] && [dict get $domain_of [$inst getName]] ne $name} {
      error "scan stitch: [$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $name"
    }
    dict set domain_of [$inst getName] $name
  }
}

# a synchronizer's first stage samples a port or another clock's register;
# no chain may end on one
proc first_stage {inst domain_of} {
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [source_of $net]
  if {[lindex $source 0] eq "port"} {
    return 1
  }
  if {[lindex $source 0] eq "inst"} {
    set other [[lindex $source 1] getName]
    if {[dict exists $domain_of $other] && [dict get $domain_of $other] ne [dict get $domain_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# position along a Hilbert curve over a grid of 2^order cells a side, which
# keeps neighbours on the curve near each other in both directions
proc hilbert {x y order} {
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# the clock gate or port behind a flip-flop's clock pin
proc clock_group {inst} {
  set source [source_of [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] eq "inst"} {
    return [[lindex $source 1] getName]
  }
  return [lindex $source 1]
}

# registers on the paths of the ports that SCAN_END_PORTS names. Each chain
# begins and ends on one of these where its domain has them: the chain ends
# are port registers too, and one taken from elsewhere on the curve could hang
# on a gated subtree that the tree clocks 45 ps after the mean arrival that
# the port budgets count from
set port_registers {}
if {[llength $::env(SCAN_END_PORTS)]} {
  foreach port [get_ports $::env(SCAN_END_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
}

proc nearest {candidates box domain_of may_end} {
  set best ""
  foreach inst $candidates {
    if {$may_end && [first_stage $inst $domain_of]} continue
    if {$best eq "" || [distance $inst $box] < [distance $best $box]} {
      set best $inst
    }
  }
  return $best
}

# chains of a domain follow a Hilbert curve over the die in cells of
# SCAN_CELL um, and are cut into equal runs, one for each chain index that
# the domain has; a curve keeps a chain out of the long hops between the
# strips that rows across the die would make. Flip-flops behind one clock
# gate stay together on the curve, in the order of their groups' centres: a
# shift path between two gates' subtrees carried some 15 ps more skew than
# one within a subtree, with no logic to cover it, and took hold buffers
set cell [expr {$::env(SCAN_CELL) * $units}]
set order 1
set die [$block getDieArea]
while {(1 << $order) * $cell < max([$die dx], [$die dy])} {
  incr order
}
set report [open $::env(STAGE_DIR)/chains.txt w]
puts $report "chain\tdomain\tlength\tfirst\tlast\tlast_is_first_stage"

foreach {domain chains} $::env(SCAN_CHAINS) {
  set flops {}
  set groups {}
  dict for {name clock} $domain_of {
    if {$clock ne $domain} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set column [expr {int(([$box xCenter] - [$die xMin]) / $cell)}]
    set row [expr {int(([$box yCenter] - [$die yMin]) / $cell)}]
    set group [clock_group $inst]
    lappend flops [list [hilbert $column $row $order] $inst $group]
    dict lappend groups $group [list $column $row]
  }
  set group_place {}
  dict for {group places} $groups {
    set columns [lmap place $places {lindex $place 0}]
    set rows [lmap place $places {lindex $place 1}]
    set column [expr {[tcl::mathop::+ {*}$columns] / [llength $columns]}]
    set row [expr {[tcl::mathop::+ {*}$rows] / [llength $rows]}]
    dict set group_place $group [hilbert $column $row $order]
  }
  set flops [lmap entry $flops {linsert $entry 0 [dict get $group_place [lindex $entry 2]]}]
  set flops [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 3 [lsort -integer -index 1 $flops]]] {lindex $entry 2}]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count == 0} {
    error "scan stitch: no scan flip-flops on $domain"
  }

  # each chain's tail is the port register nearest its scan_out pin that may
  # end a chain, and its head the one nearest its scan_in pin; both leave
  # their place on the curve
  set candidates [lmap inst $flops {
    if {![dict exists $port_registers [$inst getName]]} continue
    set inst
  }]
  set heads {}
  set tails {}
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port scan_in or scan_out \[$chain\]"
    }
    set tail [nearest $candidates [$scan_out getBBox] $domain_of 1]
    if {$tail eq ""} continue
    set candidates [lsearch -all -inline -not -exact $candidates $tail]
    set head [nearest $candidates [$scan_in getBBox] $domain_of 0]
    if {$head eq ""} continue
    set candidates [lsearch -all -inline -not -exact $candidates $head]
    dict set tails $chain $tail
    dict set heads $chain $head
  }
  foreach inst [concat [dict values $heads] [dict values $tails]] {
    set flops [lsearch -all -inline -not -exact $flops $inst]
  }

  set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  if {$length + 2 * ([dict size $tails] > 0) > $::env(SCAN_MAX_LENGTH)} {
    error "scan stitch: $count flip-flops on $domain need chains of $length, over $::env(SCAN_MAX_LENGTH)"
  }

  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    if {![llength $members]} {
      error "scan stitch: chain $chain of $domain is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # the run between a chain's own head and tail starts at the end nearer
    # the head
    if {[dict exists $tails $chain]} {
      set head [dict get $heads $chain]
      set box [$head getBBox]
      if {[distance [lindex $members end] $box] < [distance [lindex $members 0] $box]} {
        set members [lreverse $members]
      }
      set members [concat [list $head] $members [list [dict get $tails $chain]]]
    } else {
      # a run of the curve over input registers alone takes the next flip-flop
      # that may end a chain. Gate groups of input registers alone can fill a
      # whole chain, so that flip-flop is taken out of its place on the curve
      if {![llength [lsearch -all [lmap member $members { first_stage $member $domain_of }] 0]]} {
        if {[llength $members] >= $::env(SCAN_MAX_LENGTH)} {
          error "scan stitch: chain $chain of $domain holds $::env(SCAN_MAX_LENGTH) first stages and no flip-flop that may end it"
        }
        set taken 0
        for {set index 0} {$index < [llength $flops]} {incr index} {
          if {![first_stage [lindex $flops $index] $domain_of]} {
            lappend members [lindex $flops $index]
            set flops [lreplace $flops $index $index]
            set taken 1
            break
          }
        }
        if {!$taken} {
          error "scan stitch: chain $chain of $domain holds only first stages, and no flip-flop that may end it is left"
        }
      }

      # the chain runs toward its scan_out pin and ends at the member nearest
      # it, which shortens the one path of the chain that is timed at speed; the
      # chain leaves the curve once for that, on a shift path timed at 10 ns.
      # It never ends on a synchronizer's first stage
      set pin [$scan_out getBBox]
      if {[distance [lindex $members 0] $pin] < [distance [lindex $members end] $pin]} {
        set members [lreverse $members]
      }
      set last -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        set member [lindex $members $index]
        if {[first_stage $member $domain_of]} continue
        if {$last < 0 || [distance $member $pin] < [distance [lindex $members $last] $pin]} {
          set last $index
        }
      }
      if {$last < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }

    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # scan_out was tied low in the RTL; the tie and any buffers behind it go
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead_logic $tied
    $scan_out connect $previous

    set final [lindex $members end]
    puts $report [join [list $chain $domain [llength $members] [[lindex $members 0] getName] \
      [$final getName] [first_stage $final $domain_of]] "\t"]
  }
}
close $report

set unstitched [llength [lmap inst [$block getInsts] {
  if {![scan_flop $inst] || [[$inst findITerm SI] getNet] ne "NULL"} continue
  set inst
}]]
if {$unstitched} {
  error "scan stitch: $unstitched scan flip-flops are on no chain"
}

# scan_en gets a buffer tree; it may be held by case analysis in the
# functional mode, which repair otherwise leaves alone
set_max_fanout $::env(SCAN_MAX_FANOUT) [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports

source $::env(FLOW_DIR)/report.tcl
write_verilog $::env(STAGE_DIR)/netlist.v

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
