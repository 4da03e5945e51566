# ==============================================================================
# eco.tcl : repair of the last violations on the routed design
# ==============================================================================

source flow/scripts/open_stage.tcl
open_stage $::env(DB_IN)

proc worst_slacks {} {
  set worst {}
  foreach side {max min} {
    set least ""
    foreach scene {func_slow func_fast shift_slow shift_fast} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} { set least $slack }
    }
    lappend worst $least
  }
  return $worst
}

proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Extracted slack, slew faults and router markers, now
proc measure {label} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef build/flow/eco_$label.spef
  read_spef build/flow/eco_$label.spef
  lassign [worst_slacks] setup hold
  with_scan_enable_free { set slews [sta::max_slew_violation_count] }
  set markers [router_markers build/flow/reports/eco_drc_$label.rpt]
  puts [format "%s repair: setup %.1f ps, hold %.1f ps, %d slew faults, %d router markers" \
    $label $setup $hold $slews $markers]
  return [list $setup $hold $slews $markers]
}

lassign [measure before] setup hold slews markers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Fillers leave no room for new cells, so they come out for the repair and
# go back in behind it. The router then clears what the new decaps touch.
# The scan enable tree is repaired on its own after the timing repair,
# because freeing scan_en for the timing repair too would time its false
# paths in func mode.
if {$setup < 0 || $hold < 0 || $slews > 0} {
  remove_fillers
  if {$setup < 0 || $hold < 0} {
    repair_routed_timing \
      -rounds       6 \
      -setup_margin 0 \
      -hold_margin  5 \
      -extract_args [list -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules] \
      -hold_args    {-max_buffer_percent 8}
  }
  global_route -start_incremental
  with_scan_enable_free { repair_design }
  detailed_placement
  global_connect
  global_route -end_incremental
  place_fill
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1
} elseif {$markers > 0} {
  finish_route
}

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

measure after

file delete build/flow/reports/eco_setup.rpt build/flow/reports/eco_hold.rpt
report_scenes eco

write_db $::env(DB_OUT)
