# ==============================================================================
# gate_enable_report.tcl : setup slack of every clock gate's enable
# ==============================================================================

source flow/scripts/open_stage.tcl

set tree_built [expr {[info exists ::env(TREE_BUILT)] ? $::env(TREE_BUILT) : 1}]
open_stage $::env(DB_IN) $tree_built
estimate_parasitics -placement
set_mode func

# Worst path into each enable at SS
set rows {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes func_slow]
  if {![llength $paths]} {
    error "no path into $name/ENA"
  }
  set path [lindex $paths 0]
  lappend rows [list [get_property $path slack] $name [get_full_name [get_property $path startpoint]]]
}
set rows [lsort -real -index 0 $rows]

set channel [open $::env(REPORT) w]
puts $channel [format "Setup slack at SS into the enable of each of %d clock gates (ps), %s clocks." \
  [llength $rows] [expr {$tree_built ? "propagated" : "ideal"}]]
puts $channel [format "Worst %.1f ps.\n" [lindex $rows 0 0]]
puts $channel [format "%8s  %-64s %s" slack gate from]
foreach row $rows {
  puts $channel [format "%8.1f  %-64s %s" {*}$row]
}
close $channel
