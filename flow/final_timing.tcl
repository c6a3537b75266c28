# one corner and mode of the routed level, on the extracted wires
file mkdir $::env(STAGE_DIR)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# the wires are read ahead of the constraints, so that the port budgets
# count from the extracted tree, and again after them, since a load set
# after the wires is not timed until they are read again
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(STAGE_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $::env(STAGE_DIR)/hold_paths.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(STAGE_DIR)/setup_endpoints.txt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(STAGE_DIR)/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
report_clock_skew -digits 1 > $::env(STAGE_DIR)/clock_skew.txt

set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
