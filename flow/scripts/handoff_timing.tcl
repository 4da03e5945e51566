# ==============================================================================
# handoff_timing.tcl : flat timing of the hand-off netlist
# ==============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]

set handoff $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
set report  $::env(REPORT)

proc fail {message} {
  puts "FAIL handoff_timing: $message"
  exit 1
}

switch $corner {
  ss      { set libraries $::SLOW_LIB_FILES; set parasitics $handoff/tag_matcher_max.spef }
  ff      { set libraries $::FAST_LIB_FILES; set parasitics $handoff/tag_matcher_min.spef }
  default { fail "CORNER is ss or ff, not $corner" }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set parasitics $::env(SPEF)
}
foreach file [list $handoff/tag_matcher.v $handoff/func.sdc $parasitics] {
  if {![file exists $file]} { fail "no $file" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::TECH_LEF
foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib [concat $libraries $::ADDITIONAL_LIBS] {
  read_liberty $lib
}
read_verilog $handoff/tag_matcher.v
link_design tag_matcher
read_spef $parasitics

# The hand-off constraints as delivered, port delays against their
# reference register
read_sdc $handoff/func.sdc

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc worst {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} { fail "no $side path" }
  list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

lassign [worst max] setup setup_from setup_to
lassign [worst min] hold hold_from hold_to

file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

puts [format "RESULT func %s setup %+.2f ps %s to %s" $corner $setup $setup_from $setup_to]
puts [format "RESULT func %s hold %+.2f ps %s to %s" $corner $hold $hold_from $hold_to]
puts "parasitics $parasitics"
