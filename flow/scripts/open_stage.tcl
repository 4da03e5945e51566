# ==============================================================================
# open_stage.tcl : stage database in both modes at both corners
# ==============================================================================

source flow/settings.tcl

# Scenes func_slow, func_fast, shift_slow and shift_fast. The shift scenes
# bring the scan paths into hold repair, which func mode cuts by case
# analysis.
proc open_stage {database {tree_built 1}} {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]

  foreach lib [concat $::SLOW_LIB_FILES $::FAST_LIB_FILES $::ADDITIONAL_LIBS] {
    read_liberty $lib
  }
  read_db $database

  read_constraints $tree_built
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::SLOW_LIB_FILES $::ADDITIONAL_LIBS]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::FAST_LIB_FILES $::ADDITIONAL_LIBS]
  }

  source $::PLATFORM_DIR/setRC.tcl
  set_dont_use [join $::DONT_USE_CELLS]
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
                     -clock  $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    $::ROUTING_LAYER_ADJUSTMENT
}

# Behind a built tree, port budgets count from the mean arrival of the
# registers, so the constraints are read again once the tree stands.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  if {$tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# scan_en is a constant in both modes, so the timer sees no slew on its
# buffer tree and repairs pass over it, while sign-off still counts it.
# The body runs with scan_en free in func mode.
proc with_scan_enable_free {body} {
  set_mode func
  unset_case_analysis [get_ports $::SCAN_ENABLE]
  uplevel 1 $body
  set_mode func
  set_case_analysis 0 [get_ports $::SCAN_ENABLE]
}

# Worst setup and hold slack of each scene, and full paths into a report file.
proc report_scenes {stage} {
  file mkdir build/flow/reports
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts [format "%-6s %-10s %-5s worst slack %s ps" $stage $scene $check $slack]
      report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> build/flow/reports/${stage}_$check.rpt
    }
  }
}

# Each threshold voltage has its own implant, so each needs its own fillers.
proc place_fill {} {
  set cells {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $cells
  global_connect
}
