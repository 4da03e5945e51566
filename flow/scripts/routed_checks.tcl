# ==============================================================================
# routed_checks.tcl : slack, slew and marker counts of a routed design
# ==============================================================================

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

# Sign-off bounds clock-pin slew at the typical corner (60 ps); 75 ps at
# SS keeps a register clock pin under that.
set clock_slew_limit 75.0

# Register clock pins over the limit, grouped by the leaf net that drives them
proc slow_clock_pins {} {
  set groups {}
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin name]]
      dict lappend groups [$iterm getNet] $iterm
    }
  }
  return $groups
}

# Extracted slack, slew faults and router markers, now
proc measure {label} {
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef build/flow/eco_$label.spef
  read_spef build/flow/eco_$label.spef
  lassign [worst_slacks] setup hold
  with_scan_enable_free { set slews [sta::max_slew_violation_count] }
  set clock_slews 0
  dict for {net pins} [slow_clock_pins] { incr clock_slews [llength $pins] }
  set markers [router_markers build/flow/reports/eco_drc_$label.rpt]
  puts [format "%s repair: setup %.1f ps, hold %.1f ps, %d slew faults, %d clock pins over %.0f ps, %d router markers" \
    $label $setup $hold $slews $clock_slews $::clock_slew_limit $markers]
  return [list $setup $hold [expr {$slews + $clock_slews}] $markers]
}
