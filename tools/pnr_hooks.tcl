# ==============================================================================
# pnr_hooks.tcl : routed-design steps of laypnr's own
# ==============================================================================

# Timing repair on the routed design, extracted again after every round.
# Rounds go on while they gain anything, because the repair otherwise stops
# after the first round that falls short of its target.
proc routed_timing_repair {setup_margin hold_margin rules max_buffer_percent} {
  repair_routed_timing \
    -rounds       6 \
    -all_gains \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -hold_args    [list -max_buffer_percent $max_buffer_percent]
}

# Last router markers of an otherwise unchanged routed design
proc routed_marker_repair {} {
  finish_route
}

# Wiring faults that the router's marker count leaves out
proc routed_wiring_check {} {
  check_wiring
}
