# ==============================================================================
# route.tcl : detailed routing after global route
# ==============================================================================

source flow/scripts/open_stage.tcl
source $::env(PNR_HOOKS)
open_stage $::env(DB_IN)

set diode_cells [get_lib_cells -quiet *DIODE*]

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
