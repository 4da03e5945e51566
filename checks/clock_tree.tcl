# ==============================================================================
# clock_tree.tcl : insertion delay and skew at every clock pin
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

set most_insertion 350.0
set most_skew      80.0

set database [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/flow/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/tag_matcher.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/flow/checks/clock_tree.rpt"}]
foreach file [list $database $parasitics] {
  if {![file exists $file]} { fail "no $file" }
}

open_stage $database
read_spef $parasitics

# Late arrival, derate included, for insertion delay
proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# ------------------------------------------------------------------------------
# Every flop and SRAM clock pin
# ------------------------------------------------------------------------------

set pins [concat [register_clock_pins] [sram_clock_pins]]
if {[llength $pins] < 2} { fail "only [llength $pins] clock pins found" }

set channel [open $report w]
set failures {}
foreach scene {func_slow func_fast} {
  set insertion {}
  set middle {}
  foreach pin $pins {
    if {[catch {
      lappend insertion [list [late_arrival $pin $scene] [get_full_name $pin]]
      lappend middle    [list [clock_arrival $pin $scene] [get_full_name $pin]]
    }]} {
      fail "[get_full_name $pin] has no clock arrival in $scene"
    }
  }
  set latest   [lindex [lsort -real -index 0 $insertion] end]
  set middle   [lsort -real -index 0 $middle]
  set skew     [expr {[lindex $middle end 0] - [lindex $middle 0 0]}]
  puts $channel [format "%-10s %6d pins  insertion %6.1f ps at %s" $scene [llength $pins] {*}$latest]
  puts $channel [format "%-10s %6s       skew      %6.1f ps from %s (%.1f) to %s (%.1f)" $scene "" $skew \
    [lindex $middle 0 1] [lindex $middle 0 0] [lindex $middle end 1] [lindex $middle end 0]]
  if {[lindex $latest 0] > $most_insertion} {
    lappend failures [format "insertion %.1f ps over %.0f at %s in %s" {*}[lrange $latest 0 0] $most_insertion [lindex $latest 1] $scene]
  }
  if {$skew > $most_skew} {
    lappend failures [format "skew %.1f ps over %.0f in %s" $skew $most_skew $scene]
  }
}
puts $channel "\nInsertion is the late arrival with derates; skew is taken between arrivals midway between early and late."
close $channel

if {[llength $failures]} {
  fail "[join $failures {; }]"
}
puts [format "PASS clock_tree: %d flop and SRAM clock pins within %.0f ps insertion and %.0f ps skew at both corners, see %s" \
  [llength $pins] $most_insertion $most_skew $report]
