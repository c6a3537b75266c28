source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set block [ord::get_db_block]

# SRAM clock pins leave the clock nets ahead of the tree, so that the
# builder balances registers alone and puts no SRAM on a macro tree clocked
# ahead of its flip-flops
set sram_pins {}
foreach clock [all_clocks] {
  foreach source [get_property [get_property $clock sources] full_name] {
    set net [[$block findBTerm $source] getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] || [$master getName] in $::env(PARTITIONS)} continue
      lappend sram_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# clock wires at M5's resistance for OpenROAD's tree builder; the layout
# tool prices clock trunks by the layers they will be routed on instead
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# each SRAM gets a buffer of its own beside the nearest leaf buffer of its
# clock (never one behind a clock gate), driven by that buffer's input net:
# hung on a leaf, the SRAM pins' 25 fF would make that leaf and its
# flip-flops late
set leaves [clock_leaves]

set srams {}
foreach pin $sram_pins {
  lassign $pin iterm root
  dict lappend srams [[$iterm getInst] getName] $pin
}
set units [$block getDbUnitsPerMicron]
dict for {name pins} $srams {
  lassign [lindex $pins 0] iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_root
    if {$leaf_root ne $root} continue
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set loads {}
  foreach pin $pins {
    set load [lindex $pin 0]
    $load connect $parent
    lappend loads [get_pins "$name/[[$load getMTerm] getName]"]
  }
  set box [$best getBBox]
  set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]
  set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins $loads -location $location \
    -buffer_name sram_clock -net_name sram_clock]
  puts "cts: $name clocked from [$parent getName], beside [$best getName]"
}

# a buffer at every data port, so that no port meets logic directly
buffer_ports -inputs -outputs
source $::env(FLOW_DIR)/port_buffers.tcl
keep_port_buffers
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the repairs estimate from the extraction rules, as at global routing; the
# tree was built on the estimates before
source $::env(REPAIR_HOOK)
estimate_parasitics -placement

# the tree stays as built: the last steps of setup repair would skew it,
# and port budgets count from the mean arrival
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# hold to the margin alone, as at global routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
check_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/report_corners.tcl
write_verilog $::env(STAGE_DIR)/netlist.v

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
