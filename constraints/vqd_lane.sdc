# mode
# sign-off names the mode. the flow leaves scan_en free so that shift paths get
# hold repair along with the functional ones
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "vqd_lane.sdc: unknown mode $mode"
}

# clk_core
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1041.6
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan enable
# held at 0 in func and at 1 in shift, the two settings that the chains are
# tested in, so no path from scan_en is timed in either mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the CDF SRAM has a typical view only, so it takes 10% both ways
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# partition ports
# every output leaves a register and every input reaches a register through a
# few gates. the cycle, 1011.6 ps after setup uncertainty, is split into
# 211.6 ps from register to output pin, 288.4 ps for the top's wire to the next
# partition and 511.6 ps from input pin to register. the output delay is that
# wire and the far side's input logic (800 ps), and the input delay is the far
# side's register and the wire (500 ps)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 800 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# scan ports in func mode
# scan_en holds every scan flip-flop on its functional input, so nothing from
# scan_in is captured, and scan_out feeds only the next chain segment's scan
# input, at the top or in the chip's chain, which func mode leaves unselected
# too. Setup on these ports is cut in func mode and timed in shift mode against
# the same budgets; hold stays, since the same paths shift
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
