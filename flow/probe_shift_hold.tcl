# Sourced by the fix stage ahead of its repair rounds: the shift mode's hold
# uncertainty goes to PROBE_SHIFT_HOLD_UNCERTAINTY, so that the shift mode
# misses hold, and the stage's own repair must mend it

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
