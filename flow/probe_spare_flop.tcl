# Probe of the metal join of a spare flip-flop, sourced after the lane's
# revision C edit: the flip-flop of the free module nearest count3[0] copies
# that register's next state, and joins a leaf of its clock tree, the scan
# enable tree and a chain as the ECO stage joins a new flip-flop. Its QN
# feeds only the chain, so the function is revision C's.

set target [flop_named "u_stage2.count3\\\[0\\\]*"]
lassign [center [list $target]] x y
set ranked [free_modules $x $y]
if {![llength $ranked]} {
  error "probe: no free spare module"
}
lassign [lindex $ranked 0] distance module cells
set spare ""
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]]} {
    set spare $cell
  }
}
if {$spare eq ""} {
  error "probe: module $module has no spare flip-flop"
}
puts "probe: [$spare getName] of module $module, [format %.1f [expr {$distance / double($units)}]] um from [$target getName]"

# clock leaf, with the leaves' loads measured as the ECO stage does
rewire $spare CLK [[$target findITerm CLK] getNet]
measure_clock_leaves [list $spare]
hang_new_flops

rewire $spare D [[$target findITerm D] getNet]

# scan enable and chain
foreach pin {SE SI} {
  rewire $spare $pin NULL
}
join_scan_enable $spare
set chains [trace_chains]
check_chain_report $chains $::env(CHAIN_REPORT)
set chains [join_chain $spare $chains]
write_chain_report $chains $::env(CHAIN_REPORT) $::env(STAGE_DIR)/chains.txt
check_chain_report [trace_chains] $::env(STAGE_DIR)/chains.txt

foreach pin {CLK D SE SI QN} {
  set net [[$spare findITerm $pin] getNet]
  puts "probe: [$spare getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
}
