# timing, area and limits at the end of a stage, for the run record
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(STAGE_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
check_setup -verbose > $::env(STAGE_DIR)/check_setup.txt

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}

set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
