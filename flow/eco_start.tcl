# the routed level before the edit, kept for the ECO session as Tcl
read_db $::env(START_DB)
source $::env(FLOW_DIR)/eco_procs.tcl
set block [ord::get_db_block]
file mkdir $::env(STAGE_DIR)

set start_cells {}
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    lappend start_fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation]]
  } else {
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
}
set start_nets {}
set start_unrouted {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
  if {[$net getWire] eq "NULL"} {
    dict set start_unrouted [$net getName] 1
  }
}

# the chains as the scan stage reported them
set chain_domains {}
dict for {index row} [read_chain_report $::env(CHAIN_REPORT)] {
  dict set chain_domains $index [lindex $row 1]
}
check_chain_report [trace_chains] $::env(CHAIN_REPORT)

set handle [open $::env(STAGE_DIR)/start.tcl w]
foreach name {start_cells start_fill start_nets start_unrouted chain_domains} {
  puts $handle [list set $name [set $name]]
}
close $handle
puts "eco start: [dict size $start_cells] cells, [llength $start_fill] fillers, [dict size $start_nets] nets"
