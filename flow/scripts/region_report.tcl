# ==============================================================================
# region_report.tcl : placed density of each floorplan region
# ==============================================================================

source flow/settings.tcl

read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Regions from the macros
# ------------------------------------------------------------------------------
# The regions are taken from where the macros stand, not from the settings,
# so that the report follows the database it reads.
set entries {}
set buckets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $MACRO_ENTRY} {
        lappend entries [list [[$inst getBBox] xMin] [$inst getBBox]]
    } elseif {$master eq $MACRO_BUCKET} {
        lappend buckets [$inst getBBox]
    }
}
if {[llength $entries] != 8 || [llength $buckets] != 8} {
    error "expected 8 entry stores and 8 bucket tables, found [llength $entries] and [llength $buckets]"
}
set entries [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]

set field_x0     [[lindex $entries 0] xMin]
set field_top    0
set field_bottom [$core yMax]
foreach box [concat $entries $buckets] {
    set field_top    [expr {max($field_top, [$box yMax])}]
    set field_bottom [expr {min($field_bottom, [$box yMin])}]
}

set regions {}
lappend regions west_logic [list [$core xMin] [$core yMin] $field_x0 [$core yMax]]
lappend regions band       [list $field_x0 $field_top [$core xMax] [$core yMax]]
if {$field_bottom > [$core yMin]} {
    lappend regions corridor [list $field_x0 [$core yMin] [$core xMax] $field_bottom]
}

# Channels lie between the columns of a pair, where their pins face.
# Neighbouring pairs stand back to back, less than two halos apart.
set apart   [expr {round(2 * $MACRO_HALO * $dbu)}]
set channel 0
foreach west [lrange $entries 0 end-1] east [lrange $entries 1 end] {
    if {[$east xMin] - [$west xMax] > $apart} {
        lappend regions channel_$channel [list [$west xMax] $field_bottom [$east xMin] $field_top]
        incr channel
    }
}

# Strips lie on the back of each column, beside its bucket table; the
# strips of two columns that stand back to back are one
set strips {}
foreach entry $entries {
    foreach bucket $buckets {
        if {[$bucket xMin] >= [$entry xMin] && [$bucket xMax] <= [$entry xMax]} {
            if {[$bucket xMin] > [$entry xMin]} {
                lappend strips [list [$entry xMin] [$bucket xMin]]
            } else {
                lappend strips [list [$bucket xMax] [$entry xMax]]
            }
        }
    }
}
set strip_y0 [[lindex $entries 0] yMax]
set joined {}
foreach strip [lsort -integer -index 0 $strips] {
    lassign $strip x0 x1
    if {[llength $joined] && $x0 - [lindex $joined end 1] < $apart} {
        lset joined end 1 $x1
    } else {
        lappend joined [list $x0 $x1]
    }
}
set strip 0
foreach span $joined {
    lappend regions strip_$strip [list [lindex $span 0] $strip_y0 [lindex $span 1] $field_top]
    incr strip
}

lappend regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The arrival skid strip lies inside the west logic
set skid_region [$block findRegion arrival_skid]
if {$skid_region ne "NULL"} {
    set skid_box [lindex [$skid_region getBoundaries] 0]
    lappend regions arrival_skid [list [$skid_box xMin] [$skid_box yMin] [$skid_box xMax] [$skid_box yMax]]
}

# ------------------------------------------------------------------------------
# Rows and cells by region
# ------------------------------------------------------------------------------
proc overlap {box region} {
    lassign $region x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
proc inside {x y region} {
    lassign $region x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set rows [lmap row [$block getRows] {$row getBBox}]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set tap  [string equal [$master getName] $TAP_CELL_NAME]
    set unit ""
    if {[string match SDF* [$master getName]]} {
        set path [split [$inst getName] .]
        set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
        if {[string match g_bank* [lindex $path 1]]} {
            set unit bank
        }
    }
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $area $tap $unit]
}

set um2    [expr {double($dbu) * $dbu}]
set report [open $::env(REPORT) w]
puts $report [format "%-12s %8s %8s %8s %8s %9s %7s %9s %8s %9s" \
          region x0 y0 x1 y1 rows_um2 cells cell_um2 density with_taps]
foreach {name region} $regions {
    set row_area 0.0
    foreach row $rows {
        set row_area [expr {$row_area + [overlap $row $region]}]
    }
    set count     0
    set cell_area 0.0
    set tap_area  0.0
    set units     [dict create]
    foreach cell $cells {
        lassign $cell x y area tap unit
        if {![inside $x $y $region]} {
            continue
        }
        if {$tap} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr count
        set cell_area [expr {$cell_area + $area}]
        if {$unit ne ""} {
            dict incr units $unit
        }
    }
    lassign $region x0 y0 x1 y1
    puts $report [format "%-12s %8.2f %8.2f %8.2f %8.2f %9.1f %7d %9.1f %7.1f%% %8.1f%%" $name \
              [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
              [expr {$row_area / $um2}] $count [expr {$cell_area / $um2}] \
              [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}] \
              [expr {$row_area > 0 ? 100 * ($cell_area + $tap_area) / $row_area : 0}]]
    set mix [lsort -stride 2 -index 1 -integer -decreasing $units]
    puts $report [format "%-12s registers %s" "" [join [lmap {unit number} $mix {format "%s %d" $unit $number}] ", "]]
}
close $report
