# ==============================================================================
# handoff_abstract.tcl : abstract, netlist, parasitics and constraints
# ==============================================================================

source flow/settings.tcl
source flow/scripts/view_note.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $::NUM_CORES}]

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff

foreach lib [concat $::SLOW_LIB_FILES $::ADDITIONAL_LIBS] {
  read_liberty $lib
}
read_db build/flow/final.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that holds a shape of the block is blocked over the whole die
write_abstract_lef -bloat_occupied_layers $handoff/tag_matcher.lef
mark_generated $handoff/tag_matcher.lef

# The supply pins are whatever the power grid made them, so they are read
# back from the database and listed for the log.
set supplies 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  if {!$shapes} {
    error "supply net [$net getName] has no block pin"
  }
  puts [format "supply pin %-4s %-7s %3d shapes on %s" [$net getName] [$net getSigType] $shapes \
    [lsort -unique $layers]]
  incr supplies
}
if {$supplies < 2} {
  error "the database has $supplies supply nets with block pins"
}

# ------------------------------------------------------------------------------
# Netlist with supply pins
# ------------------------------------------------------------------------------

# Every instance of the layout stays, taps, fill and decaps too, so that the
# netlist can be held to the GDS.
write_verilog -include_pwr_gnd $handoff/tag_matcher_pg.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so the maximum and the
# minimum RC corner are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff/tag_matcher_max.spef
write_spef $handoff/tag_matcher_min.spef
read_spef $handoff/tag_matcher_max.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read behind the built tree, each port budget counts from the register
# nearest the mean clock arrival, which the written file names as its
# reference pin.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func shift} {
  write_sdc -mode $mode -digits 3 $handoff/$mode.sdc
  mark_generated $handoff/$mode.sdc
}
