# ==============================================================================
# route.tcl : global and detailed routing with repair
# ==============================================================================

source flow/scripts/open_stage.tcl
source $::env(PNR_HOOKS)
open_stage $::env(DB_IN)

set diode_cells [get_lib_cells -quiet *DIODE*]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

file mkdir build/flow/reports
global_route -congestion_report_file build/flow/reports/congestion.rpt -verbose

# Repairs move and add cells, and the incremental session routes them again
global_route -start_incremental
estimate_parasitics -global_routing
with_scan_enable_free { repair_design }
# The global-route estimate puts some clock pins late that extraction does
# not, so setup repair here skips its closing steps, which move clocks.
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold  -hold_margin  8 -max_buffer_percent 8
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair.rpt

report_scenes groute
write_db $::env(GROUTE_OUT)

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

# The kit's LEF gives no antenna rules and no diode, so this repairs only
# what a later kit would flag.
if {[llength $diode_cells]} {
  repair_antennas [get_full_name [lindex $diode_cells 0]]
}

# Fill goes in before detailed routing, so the router sees it and no
# decap cell lands on a wire afterwards.
place_fill
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc build/flow/reports/route_drc.rpt \
  -bottom_routing_layer $::MIN_ROUTING_LAYER \
  -top_routing_layer    $::MAX_ROUTING_LAYER \
  -verbose 1

check_antennas -report_file build/flow/reports/antenna.rpt

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
routed_wiring_check

write_db $::env(DB_OUT)
