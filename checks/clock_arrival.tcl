# ==============================================================================
# clock_arrival.tcl : clock arrival at port flops and SRAM pins
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl

proc fail {message} {
  puts "FAIL clock_arrival: $message"
  exit 1
}

set database [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/flow/final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/tag_matcher.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/flow/checks/clock_arrival.rpt"}]
foreach file [list $database $parasitics] {
  if {![file exists $file]} { fail "no $file" }
}

open_stage $database
read_spef $parasitics

# ------------------------------------------------------------------------------
# Port flops and SRAM clock pins
# ------------------------------------------------------------------------------

# A port flop is the first register behind an input or the last one ahead
# of an output, clock and scan pins aside.
set port_flops {}
foreach port [get_ports -quiet {arr_* post_* res_* rst_n}] {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_sequential] || [get_property $library_cell is_clock_gate]
        || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} { fail "[get_full_name $cell] has [llength $clock_pin] register clock pins" }
    dict lappend port_flops [get_full_name $cell] [get_full_name $port]
    dict set clock_pins [get_full_name $cell] $clock_pin
  }
}
set sram_pins [sram_clock_pins]
if {![dict size $port_flops]} { fail "no port flops found" }
if {![llength $sram_pins]} { fail "no SRAM clock pins found" }

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The arr_ready flop and the leaf buffer that clocks it
set ready_flop [get_full_name [port_register arr_ready]]
set ready_pin  [get_pins $ready_flop/CLK]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $ready_pin] -filter "direction == output"]
set leaf_cell  [get_cells -of_objects $leaf_driver]
set leaf_sinks [llength [get_pins -of_objects [get_nets -of_objects $ready_pin] -filter "direction == input"]]

set missing {}
set rows {}
foreach scene {func_slow func_fast} {
  lassign [register_arrival_spread $scene] mean($scene) least($scene) greatest($scene)
  set times($scene,port) {}
  set times($scene,sram) {}
}
proc arrival_row {pin label kind} {
  upvar missing missing mean mean times times
  set row [format "%-62s %-16s" [get_full_name $pin] $label]
  foreach scene {func_slow func_fast} {
    if {[catch {clock_arrival $pin $scene} time]} {
      lappend missing "[get_full_name $pin] at $scene"
      append row [format " %8s %8s" none ""]
    } else {
      lappend times($scene,$kind) $time
      append row [format " %8.1f %+8.1f" $time [expr {$time - $mean($scene)}]]
    }
  }
  return $row
}
foreach pin $sram_pins {
  lappend rows [arrival_row $pin SRAM sram]
}
foreach flop [lsort [dict keys $port_flops]] {
  set ports [lsort -unique [dict get $port_flops $flop]]
  set label [lindex $ports 0][expr {[llength $ports] > 1 ? " +[expr {[llength $ports] - 1}]" : ""}]
  lappend rows [arrival_row [dict get $clock_pins $flop] $label port]
}

set channel [open $report w]
puts $channel "Clock arrival in func mode with extracted parasitics, midway between early and late (ps)."
puts $channel "Offsets are from the mean over all registers, clock gates and SRAMs aside.\n"
puts $channel [format "%-34s %12s %12s" "" SS FF]
puts $channel [format "%-34s %12.1f %12.1f" "mean of all registers" $mean(func_slow) $mean(func_fast)]
puts $channel [format "%-34s %12.1f %12.1f" "earliest register" $least(func_slow) $least(func_fast)]
puts $channel [format "%-34s %12.1f %12.1f" "latest register" $greatest(func_slow) $greatest(func_fast)]
puts $channel [format "%-34s %12.1f %12.1f" "spread of all registers" \
  [expr {$greatest(func_slow) - $least(func_slow)}] [expr {$greatest(func_fast) - $least(func_fast)}]]
foreach {kind label} {port "port registers" sram "SRAM clock pins"} {
  set line [format "%-34s" "spread of $label"]
  foreach scene {func_slow func_fast} {
    if {![llength $times($scene,$kind)]} { fail "no arrivals at $label in $scene" }
    set spread [expr {[tcl::mathfunc::max {*}$times($scene,$kind)] - [tcl::mathfunc::min {*}$times($scene,$kind)]}]
    append line [format " %12.1f" $spread]
  }
  puts $channel $line
}
set line [format "%-34s" "arr_ready register offset"]
foreach scene {func_slow func_fast} {
  append line [format " %+12.1f" [expr {[clock_arrival $ready_pin $scene] - $mean($scene)}]]
}
puts $channel $line
puts $channel [format "\narr_ready leaf: %s (%s) clocks %d pin(s), the register %s." \
  [get_full_name $leaf_cell] [get_name [get_lib_cells -of_objects $leaf_cell]] $leaf_sinks $ready_flop]
puts $channel ""
puts $channel [format "%-62s %-16s %8s %8s %8s %8s" pin port SS offset FF offset]
foreach row $rows {
  puts $channel $row
}
close $channel

if {[llength $missing]} {
  fail "[llength $missing] pins without a clock arrival, first [lindex $missing 0]; see $report"
}
puts "PASS clock_arrival: [llength $sram_pins] SRAM clock pins and [dict size $port_flops] port flops at both corners in $report"
