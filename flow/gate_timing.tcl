# the clock gates' enables and the paths around the gated branches, on the
# routed level's extracted wires
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set enables [get_pins -hierarchical *u_icg/ENA]
set sram_inputs [get_pins -hierarchical -filter "direction == input" *u_ram.u_ram/*]
set entries [get_pins -hierarchical *g_entry*vector*/D]
set report $::env(REPORT)

# enables, setup and hold
report_checks -path_delay max -to $enables -group_path_count 60 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -path_delay max -to $enables -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -to $enables -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report

# SRAM pins behind the gates
report_checks -path_delay max -to $sram_inputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -to $sram_inputs -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -to $sram_inputs -group_path_count 1 -format full_clock_expanded -digits 1 >> $report

# into the gated queue entries
report_checks -path_delay min -to $entries -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -to $entries -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
