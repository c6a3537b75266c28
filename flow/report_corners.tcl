# slack of each corner, after report.tcl's summary over both
set summary [open $::env(STAGE_DIR)/summary.txt a]
foreach corner {slow fast} {
  puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]"
}
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
report_clock_skew -digits 1 > $::env(STAGE_DIR)/clock_skew.txt
