# one corner of the routed level, on extracted wires, in the flow's mode
set ::clock_tree_built 1
file mkdir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/load.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/parasitics.spef
read_spef $::env(STAGE_DIR)/parasitics.spef

# port budgets count from the extracted tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(STAGE_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(STAGE_DIR)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
report_clock_skew -digits 1 > $::env(STAGE_DIR)/clock_skew.txt

set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
