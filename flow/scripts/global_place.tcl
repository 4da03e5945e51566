# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Arrival skid region
# ------------------------------------------------------------------------------
# The arrival inputs leave about 300 ps inside the block, and arr_ready needs
# a short clock leaf of its own, so the skid's registers are held to a strip
# along the west edge beside the arrival pins.
set core   [$block getCoreArea]
set region [odb::dbRegion_create $block arrival_skid]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($ARRIVAL_STRIP_WIDTH * $dbu)}] [$core yMax]
set members 0
foreach inst [$block getInsts] {
    if {[string match $ARRIVAL_SKID [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
puts "arrival skid region: $members registers"

# ------------------------------------------------------------------------------
# Result output region
# ------------------------------------------------------------------------------
# The output register and its clock gate stand beside the result pins at the
# east edge, above the bank field, so that the res_* port paths stay short.
set field_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set field_top [expr {max($field_top, [[$inst getBBox] yMax])}]
    }
}
set region [odb::dbRegion_create $block result_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {[$core xMax] - round($RESULT_STRIP_WIDTH * $dbu)}] \
    [expr {$field_top + round($MACRO_HALO * $dbu)}] [$core xMax] [$core yMax]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $RESULT_OUTPUT {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
            break
        }
    }
}
puts "result output region: $members cells"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Port buffers. The scan ports get theirs when the chains are stitched.
set scan_nets [get_nets -of_objects [get_ports [list $SCAN_IN* $SCAN_OUT*]]]
set_dont_touch $scan_nets
buffer_ports -inputs -outputs
unset_dont_touch $scan_nets

# The scan enable gets its own tree after stitching, so the placer's repair
# leaves it alone here
set_dont_touch [get_nets $SCAN_ENABLE]

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Setup repair comes before the scan chains and their enable tree are built,
# since it removes and rebuilds buffers
estimate_parasitics -placement
repair_timing -setup -max_passes $SETUP_REPAIR_PASSES

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(DB_OUT)
