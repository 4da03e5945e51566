# ==============================================================================
# second_eco.tcl : another routed repair where setup still fails
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl
source $::env(PNR_HOOKS)
open_stage $::env(DB_IN)

source flow/scripts/routed_checks.tcl

lassign [measure second_before] setup hold slews markers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The first ECO ends with the launching registers resized and the design
# routed again, which moves the extracted slack by a few picoseconds either
# way. Where that leaves setup short, the routed repair runs once more on the
# new wiring.
if {$setup < 0} {
  remove_fillers
  routed_timing_repair 0 5 $::PLATFORM_DIR/rcx_patterns.rules 8
  global_route -start_incremental
  detailed_placement
  global_connect
  global_route -end_incremental
  place_fill
  detailed_route -output_drc build/flow/reports/second_eco_drc.rpt -verbose 1
  global_connect
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

measure second_after

write_db $::env(DB_OUT)
