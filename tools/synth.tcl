set top $::env(TOP)
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
# the first file sets the time unit (ps), so the macros' views (ns) come last
foreach lib $::env(STD_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# barred cells
# DFFHQx4 has no scan twin, and the scan step swaps each DFFHQN for its SDFH
# twin after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set options [list -top $top]
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# registers
# registers keep their names and are never merged or inverted, so that the
# register-level checks and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the leakiest twin costs more, so SLVT goes only where time is short
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

synthesize -effort $::env(EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/netlist.v
