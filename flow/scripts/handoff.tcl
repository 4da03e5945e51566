# ==============================================================================
# handoff.tcl : Liberty timing view of one mode and corner
# ==============================================================================

source flow/settings.tcl
source flow/scripts/view_note.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set mode    $::env(MODE)
set corner  $::env(CORNER)

# Slow cells with the maximum RC, fast cells with the minimum RC. A session
# holds one corner alone, since with both loaded the fast view takes the
# slow corner's clock-to-output.
switch $corner {
  ss      { set libraries $::SLOW_LIB_FILES; set parasitics $handoff/tag_matcher_max.spef }
  ff      { set libraries $::FAST_LIB_FILES; set parasitics $handoff/tag_matcher_min.spef }
  default { error "CORNER is ss or ff, not $corner" }
}
foreach lib [concat $libraries $::ADDITIONAL_LIBS] {
  read_liberty $lib
}
read_db build/flow/final.odb
read_spef $parasitics

# ------------------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------------------

# A driving cell on the inputs would be counted into every arc of the view,
# clock port included, and the chip adds its own drivers, so the view is
# written from a copy of the mode's constraints without set_driving_cell.
set source [open constraints/$mode.sdc]
set lines  [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[string match *set_driving_cell* [join $kept \n]]} {
  error "constraints/$mode.sdc sets a driving cell in a form this script cannot remove"
}
set view_sdc build/flow/handoff/${mode}_${corner}.sdc
file mkdir [file dirname $view_sdc]
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

write_timing_model -library_name tag_matcher_${mode}_$corner -cell_name tag_matcher \
  $handoff/tag_matcher_${mode}_$corner.lib
mark_generated $handoff/tag_matcher_${mode}_$corner.lib
