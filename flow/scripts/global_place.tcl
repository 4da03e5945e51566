# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source flow/scripts/load.tcl

# Port buffers. The scan ports get theirs when the chains are stitched.
set scan_nets [get_nets -of_objects [get_ports [list $SCAN_IN* $SCAN_OUT*]]]
set_dont_touch $scan_nets
buffer_ports -inputs -outputs
unset_dont_touch $scan_nets

# The scan enable gets its own tree after stitching, so the placer's repair
# leaves it alone here
set_dont_touch [get_nets $SCAN_ENABLE]

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(DB_OUT)
