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
# Post capture region
# ------------------------------------------------------------------------------
# The registers that take the post data straight from the pins are held to a
# strip under those pins. Placed freely, they stood up to 130 um from their
# pins, and the estimates before detailed routing gave such a port net up to
# 15 ps more delay than extraction, so hold repaired there fell under 10 ps
# once routed. Reserved bits drive nothing and are passed over.
set pin_west  [$core xMax]
set pin_east  [$core xMin]
set capture_registers {}
foreach port [get_ports $POST_CAPTURE_PORTS] {
    set bterm [$block findBTerm [get_name $port]]
    set net   [$bterm getNet]
    set found {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend found [$iterm getInst]
            }
        }
    }
    if {![llength $found]} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] != [[$block getDieArea] yMax]} {
        error "[$bterm getName] is not on the north edge"
    }
    set pin_west [expr {min($pin_west, [$box xMin])}]
    set pin_east [expr {max($pin_east, [$box xMax])}]
    lappend capture_registers {*}$found
}
if {![llength $capture_registers]} {
    error "no register takes $POST_CAPTURE_PORTS straight from the pins"
}
set margin [expr {round($POST_STRIP_MARGIN * $dbu)}]
set region [odb::dbRegion_create $block post_capture]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {max([$core xMin], $pin_west - $margin)}] \
    [expr {[$core yMax] - round($POST_STRIP_DEPTH * $dbu)}] \
    [expr {min([$core xMax], $pin_east + $margin)}] [$core yMax]
set capture_registers [lsort -unique $capture_registers]
foreach inst $capture_registers {
    $region addInst $inst
}
puts "post capture region: [llength $capture_registers] registers"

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
