# ==============================================================================
# groute.tcl : global route with repair
# ==============================================================================

source flow/scripts/open_stage.tcl
open_stage $::env(DB_IN)

file mkdir build/flow/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file build/flow/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival at the
# time the constraints are read, which was before any wire was estimated.
# They are read again on the global routes, or the port paths are repaired
# against a register that lies some picoseconds off the mean.
read_constraints 1
estimate_parasitics -global_routing
report_scenes groute_first

# Repairs move and add cells, and the incremental session routes them again
global_route -start_incremental
estimate_parasitics -global_routing
with_scan_enable_free { repair_design }
# The global-route estimate puts some clock pins late that extraction does
# not, so setup repair here skips its closing steps, which move clocks.
repair_timing -setup -setup_margin $GROUTE_SETUP_MARGIN -skip_last_gasp
repair_timing -hold  -hold_margin  $GROUTE_HOLD_MARGIN -max_buffer_percent 8
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair.rpt

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes groute
write_db $::env(DB_OUT)
