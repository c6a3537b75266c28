# mode
# sign-off names the mode. the flow leaves scan_en free so that shift paths get
# hold repair along with the functional ones
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "vqd_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set fab_period 10000.0
  set fab_setup_uncertainty 30
} else {
  set core_period 1041.6
  set fab_period 1250.0
  set fab_setup_uncertainty 25
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup $fab_setup_uncertainty [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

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

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival clk_fab]
set core [at_mean_arrival clk_core]

# clk_fab: bitstream input
set bitstream_inputs [get_ports {bs_tdata[*] bs_tlast bs_tvalid}]
set_input_delay {*}$fab -max 600 $bitstream_inputs
set_input_delay {*}$fab -min 0 $bitstream_inputs
set_output_delay {*}$fab -max 550 [get_ports bs_tready]
set_output_delay {*}$fab -min 0 [get_ports bs_tready]

# clk_fab: scan chains 0 and 1
set_input_delay {*}$fab -max 400 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$fab -max 400 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[0] scan_out[1]}]

# clk_core: vector output
set vector_outputs [get_ports {vec_tdata[*] vec_tdest[*] vec_tlast vec_tvalid}]
set_output_delay {*}$core -max 400 $vector_outputs
set_output_delay {*}$core -min 0 $vector_outputs
set_input_delay {*}$core -max 400 [get_ports vec_tready]
set_input_delay {*}$core -min 0 [get_ports vec_tready]

# clk_core: error flags
set error_outputs [get_ports {err_underrun[*] err_packet err_stream_reset}]
set_output_delay {*}$core -max 400 $error_outputs
set_output_delay {*}$core -min 0 $error_outputs

# clk_core: scan chains 2 to 58
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 2} {$chain < 59} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# scan ports in func mode
# the chains join the chip's chain in shift mode only. In func mode scan_en
# holds every scan flip-flop on its functional input, so nothing from scan_in
# is captured, and scan_out feeds only the chip chain's next scan input, which
# is unselected too. Setup on these ports is cut in func mode and timed in
# shift mode against the same budgets; hold stays, since the same paths shift
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# scan enable in the flow
# scan_en settles between shift and capture while the clocks run slow, so the
# flow bounds its buffer tree into both domains instead of timing it to a clock
if {$mode eq "flow"} {
  set_input_delay 0 -clock clk_core [get_ports scan_en]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# asynchronous resets
# both resets enter only the first stages of their synchronizers. the bound
# keeps the port-to-synchronizer wire within one cycle, which the minimum reset
# length counts on, and hold is cut because the resets have no phase to either clock
# in the flow they also get an arrival at the clock edge, without which the
# bound starts nowhere and the first stages count as unconstrained; the
# bound ignores clock latency, so the arrival takes none either
if {$mode eq "flow"} {
  set_input_delay 0 -clock clk_core [get_ports rst_core_n]
  set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# crossings: fifo gray pointers
# each pointer bit enters a two-flop synchronizer in the other domain. the
# bound, below both periods, keeps the skew between bits under one source
# cycle so that the far side never sees two Gray steps at once, and hold is
# cut because the clocks are asynchronous
set pointer_sync [get_pins u_bs_fifo.g_pointer_sync*.u_*_sync.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -to $pointer_sync
set_false_path -hold -to $pointer_sync

# crossings: fifo words
# an entry is read only after the synchronized write pointer shows it, at least
# two clk_core edges after the write, so the pointer's bound covers the words
# too. hold is cut because the entry is stable while it is read
set fifo_entries [get_cells u_bs_fifo.g_entry*.stored*]
set fifo_word [get_pins {u_bs_fifo.word_data*/D u_bs_fifo.word_last*/D}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_entries -to $fifo_word
set_false_path -hold -from $fifo_entries -to $fifo_word

# crossings: reset handshake flags
# held (clk_fab) and flush (clk_core) are levels that stay for many cycles and
# enter two-flop synchronizers. the bound keeps each step of the handshake
# within one cycle of the other clock, and hold is cut because the clocks are
# asynchronous
set handshake_sync [get_pins u_bs_fifo.u_*_sync.stage1*/D]
set_max_delay 1000 -ignore_clock_latency -to $handshake_sync
set_false_path -hold -to $handshake_sync
