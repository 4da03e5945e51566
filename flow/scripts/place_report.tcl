# ==============================================================================
# place_report.tcl : placed timing and congestion at the slow corner
# ==============================================================================

source flow/scripts/load.tcl

set report_dir $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
estimate_parasitics -placement

set wns [worst_slack -max]
set tns [total_negative_slack -max]

report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap input_pins nets fanout} -digits 1 -format full_clock_expanded \
    > $report_dir/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $report_dir/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
file delete -force $report_dir/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

# Overflow in tracks, summed over the congested gcell edges of the report
set overflow 0
set edges    0
set congestion [open [expr {[file exists $report_dir/place_congestion.rpt]
                            ? "$report_dir/place_congestion.rpt" : "/dev/null"}]]
foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr edges
    }
}
close $congestion

# ------------------------------------------------------------------------------
# Area and cells
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set cells      0
set by_vt      [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $TAP_CELL_NAME [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr by_vt $vt
        }
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $::env(SUMMARY) w]
puts $summary [format "wns_ps           %.1f" $wns]
puts $summary [format "tns_ps           %.1f" $tns]
puts $summary [format "overflow_tracks  %d" $overflow]
puts $summary [format "overflow_edges   %d" $edges]
puts $summary [format "cells            %d" $cells]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "with_taps_pct    %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {vt count} $by_vt {
    puts $summary [format "%-16s %.1f" [string tolower ${vt}vt_pct] [expr {100.0 * $count / $cells}]]
}
close $summary
