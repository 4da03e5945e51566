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
    dict set port_flops [get_full_name $cell] $clock_pin
  }
}
set sram_pins [sram_clock_pins]
if {![dict size $port_flops]} { fail "no port flops found" }
if {![llength $sram_pins]} { fail "no SRAM clock pins found" }

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Clock arrival in func mode with extracted parasitics, midway between early and late (ps)."
puts $channel "Offsets are from the mean over all registers, clock gates and SRAMs aside.\n"

set missing {}
set lines {}
foreach scene {func_slow func_fast} {
  lassign [register_arrival_spread $scene] mean($scene) least greatest
}
puts $channel [format "%-56s %9s %9s %9s %9s" pin slow offset fast offset]
puts $channel [format "%-56s %9.1f %9s %9.1f %9s" "mean of registers" $mean(func_slow) "" $mean(func_fast) ""]
foreach pin [concat $sram_pins [dict values $port_flops]] {
  set row [format "%-56s" [get_full_name $pin]]
  foreach scene {func_slow func_fast} {
    if {[catch {clock_arrival $pin $scene} time]} {
      lappend missing "[get_full_name $pin] at $scene"
      append row [format " %9s %9s" none ""]
    } else {
      append row [format " %9.1f %+9.1f" $time [expr {$time - $mean($scene)}]]
    }
  }
  puts $channel $row
}
close $channel

if {[llength $missing]} {
  fail "[llength $missing] pins without a clock arrival, first [lindex $missing 0]; see $report"
}
puts "PASS clock_arrival: [llength $sram_pins] SRAM clock pins and [dict size $port_flops] port flops at both corners in $report"
