# ==============================================================================
# eco.tcl : repair of the last violations on the routed design
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl
source $::env(PNR_HOOKS)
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
  # Port budgets count from the register nearest the mean clock arrival at
  # the time the constraints are read. They are read again on this
  # extraction, as sign-off reads them, and the parasitics once more for the
  # output loads that they set.
  read_constraints 1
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

lassign [measure before] setup hold slews markers

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Fillers leave no room for new cells, so they come out for the repair and
# go back in behind it. The router then clears what the new decaps touch.
# The scan enable tree is repaired on its own after the timing repair,
# because freeing scan_en for the timing repair too would time its false
# paths in func mode.
if {$setup < 0 || $hold < $ECO_HOLD_FLOOR || $slews > 0} {
  remove_fillers
  if {$setup < 0 || $hold < $ECO_HOLD_FLOOR} {
    routed_timing_repair $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN $::PLATFORM_DIR/rcx_patterns.rules 8
  }
  global_route -start_incremental
  with_scan_enable_free { repair_design }

  # Registers that launch a path within 10 ps of failing take the strongest
  # scan flop of their threshold. Their clock-to-output is the one part of
  # these paths that the repair leaves alone, and sign-off reads the wire-bound
  # entry store address paths 3 to 4 ps slower than this extraction.
  set launchers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 2000 -slack_max 10.0] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^SDFHx[123](_ASAP7_75t_\w+)$} [get_property $cell ref_name] -> flavor]} {
      dict set launchers [get_full_name $cell] [list $cell SDFHx4$flavor]
    }
  }
  dict for {name change} $launchers {
    replace_cell {*}$change
  }
  puts "eco: [dict size $launchers] launching registers take the strongest scan flop"

  # A group of far clock pins gets a leaf of its own beside it, driven from
  # the net above its old leaf, so it stays behind the same clock gate.
  dict for {net pins} [slow_clock_pins] {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / $dbu / [llength $pins]}]
      set y [expr {$y + $pin_y / $dbu / [llength $pins]}]
      $iterm disconnect
      $iterm connect $parent
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] \
      -load_pins [lmap iterm $pins { get_pins [$iterm getName] }] \
      -buffer_name clock_split -net_name clock_split
  }

  detailed_placement
  global_connect
  global_route -end_incremental
  place_fill
  detailed_route -output_drc build/flow/reports/eco_drc.rpt -verbose 1
} elseif {$markers > 0} {
  routed_marker_repair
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
