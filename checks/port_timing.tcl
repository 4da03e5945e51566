# ==============================================================================
# port_timing.tcl : port slack through the timing view or the netlist
# ==============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]

set handoff $::env(HANDOFF_DIR)
set source  $::env(SOURCE)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set table   $::env(TABLE)
set work    [file dirname $table]

proc fail {message} {
  puts "FAIL port_timing: $message"
  exit 1
}

switch $corner {
  ss      { set libraries $::SLOW_LIB_FILES; set parasitics $handoff/tag_matcher_max.spef }
  ff      { set libraries $::FAST_LIB_FILES; set parasitics $handoff/tag_matcher_min.spef }
  default { fail "CORNER is ss or ff, not $corner" }
}
set view $handoff/tag_matcher_${mode}_$corner.lib
foreach file [list $handoff/tag_matcher.v $handoff/tag_matcher.lef $handoff/$mode.sdc $view $parasitics] {
  if {![file exists $file]} { fail "no $file" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The netlist's port declarations, which the wrapper of the view repeats
set channel [open $handoff/tag_matcher.v]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*wire\M} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} { fail "no port declarations in $handoff/tag_matcher.v" }

read_lef $::TECH_LEF
if {$source eq "view"} {
  read_lef $handoff/tag_matcher.lef
  read_liberty $view

  set wrapper $work/wrapper.v
  set sink [open $wrapper w]
  puts $sink "module port_timing_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $sink "  $direction $range$name;"
  }
  puts $sink "  tag_matcher u_block ([join [lmap port $declarations {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $sink "endmodule"
  close $sink
  read_verilog $wrapper
  link_design port_timing_top
} elseif {$source eq "netlist"} {
  foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lib [concat $libraries $::ADDITIONAL_LIBS] {
    read_liberty $lib
  }
  read_verilog $handoff/tag_matcher.v
  link_design tag_matcher
  read_spef $parasitics
} else {
  fail "SOURCE is view or netlist, not $source"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The hand-off constraints count port delays from a register's clock pin,
# which the view does not have, so both sides count them from the clock
# port. Drivers are left out as in the view, and the SRAM derates, which
# the view holds inside its arcs, are left to the netlist.
set source_sdc [open $handoff/$mode.sdc]
set lines [split [read $source_sdc] \n]
close $source_sdc
set kept {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|current_design)\M} $line]} continue
  if {$source eq "view" && [string match *fakeram* $line]} continue
  regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
  lappend kept $line
}
set check_sdc $work/${source}_${mode}_$corner.sdc
set sink [open $check_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $check_sdc

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

proc worst_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { return none }
  return [format %.2f [get_property $path slack]]
}

set sink [open $table w]
set timed 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  if {$port eq "clk"} continue
  set setup [worst_slack max -from [get_ports $port]]
  set hold  [worst_slack min -from [get_ports $port]]
  puts $sink "$port $setup $hold"
  if {$setup ne "none"} { incr timed }
}
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
  set setup [worst_slack max -to [get_ports $port]]
  set hold  [worst_slack min -to [get_ports $port]]
  puts $sink "$port $setup $hold"
  if {$setup ne "none"} { incr timed }
}
close $sink
puts "port_timing $source $mode $corner: $timed ports timed, table $table"
