# ==============================================================================
# outline.tcl : die and core size from the synthesized netlist
# ==============================================================================

source flow/scripts/load.tcl

# Standard cells as they will be after the scan swap, and macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Smallest 3:2 die, on the row and site grid, at or under the utilization
set margin $CORE_MARGIN
for {set step 1} {1} {incr step} {
    set die_height [expr {$step * 2 * $ROW_HEIGHT}]
    set die_width  [expr {$die_height * 1.5}]
    set core_area  [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
    if {$core_area > 0 && ($cell_area + $macro_area) / $core_area <= $CORE_UTILIZATION / 100.0} {
        break
    }
}

puts [format "OUTLINE cells_um2 %.1f macros_um2 %.1f" $cell_area $macro_area]
puts [format "OUTLINE die {0 0 %.3f %.3f} core {%.3f %.3f %.3f %.3f} utilization %.2f" \
          $die_width $die_height $margin $margin \
          [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
          [expr {100 * ($cell_area + $macro_area) / $core_area}]]
