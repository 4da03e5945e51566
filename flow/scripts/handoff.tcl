# ==============================================================================
# handoff.tcl : block abstract and timing view of one corner
# ==============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]
file mkdir build/handoff

set corner $::env(CORNER)
set libraries [expr {$corner eq "slow" ? $::SLOW_LIB_FILES : $::FAST_LIB_FILES}]
foreach lib [concat $libraries $::ADDITIONAL_LIBS] {
  read_liberty $lib
}
read_db build/flow/final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/handoff/tag_matcher.lef
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc,
# which makes hold at the parent look better than flat timing. The view is
# written from a copy of the constraints without set_driving_cell.
set source [open constraints/func.sdc]
set text   [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
if {[string match *set_driving_cell* [join $kept \n]]} {
  error "constraints/func.sdc sets a driving cell in a form this script cannot remove"
}
set view_sdc build/handoff/func_views.sdc
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef build/flow/tag_matcher.spef

write_timing_model -library_name tag_matcher_$corner -cell_name tag_matcher \
  build/handoff/tag_matcher_$corner.lib
