# Probe of the two-mode hold repair: on the routed level, the shift mode's
# hold uncertainty is raised to PROBE_SHIFT_HOLD_UNCERTAINTY, so that only
# that mode misses hold, and the fix stage's repair rounds run on it. The
# database is not kept.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
set_propagated_clock [all_clocks]
load_shift_mode
set block [ord::get_db_block]
source $::env(STAGE_DIR)/start.tcl

proc hold_by_mode {label} {
  extract_wires
  set func [worst_slack -min -scene fast]
  set shift [worst_slack -min -scene shift_fast]
  puts "probe: $label, hold WNS func [format %.1f $func] ps, shift [format %.1f $shift] ps,\
    setup WNS [format %.1f [worst_slack -max]] ps"
  list $func $shift
}

hold_by_mode "as routed"
set_mode shift
set_clock_uncertainty -hold $::env(PROBE_SHIFT_HOLD_UNCERTAINTY) [all_clocks]
set_mode func
lassign [hold_by_mode "shift mode hold uncertainty $::env(PROBE_SHIFT_HOLD_UNCERTAINTY) ps"] func shift
# the session's own timer reads func hold a few ps under the final stage's
# OpenSTA, so the shift mode must miss by more than func reads here
if {$shift >= 0 || $shift > $func - 5.0} {
  error "probe: the raised uncertainty must leave the shift mode missing hold, well below func"
}

source $::env(FLOW_DIR)/sram_access.tcl
remove_fillers
set routed_cells $start_cells
set routed_nets $start_nets
set rerouted {}
protect_clock_tree
measure_clock_leaves {}
repair_rounds $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)

lassign [hold_by_mode "after the repair rounds"] func shift
puts "probe: [llength [added_cells]] cells added, [dict size $rerouted] nets routed again"
if {$shift < 0 || $func < 0} {
  error "probe: the repair left a hold miss"
}
