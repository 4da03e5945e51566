# ==============================================================================
# cts.tcl : clock tree with own leaves, and repair
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl
open_stage $::env(DB_IN) 0

# The platform's estimate for clock wires (51 ohm/um) is for thin layers.
# The tree runs on M5 (19 ohm/um), so its wires are estimated there.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The scan enable tree is built with the chains
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $SCAN_ENABLE]] -filter "direction == input"]]
if {$scan_enable_loads > $SCAN_FANOUT} {
  error "$SCAN_ENABLE drives $scan_enable_loads pins from its port, so it has no buffer tree"
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The SRAM clock pins come off before the tree is built, because the tree
# builder would give them a macro tree of their own that is not balanced
# against the registers. Each gets its own leaf after the tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf                     BUFx12f_ASAP7_75t_SL \
  -buf_list                     $clock_buffers \
  -sink_clustering_size         24 \
  -sink_clustering_max_diameter 40 \
  -max_skew                     30

# ------------------------------------------------------------------------------
# Own leaves for SRAMs and the arr_ready flop
# ------------------------------------------------------------------------------

# Input nets of the buffers that drive register clock pins, by place.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap it [$inst getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    set input  [lindex [lmap it [$inst getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }] 0]
    if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set registers 0
    foreach it [[$output getNet] getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$registers} {
      lappend leaves [list {*}[$inst getLocation] [$input getNet]]
    }
  }
  return $leaves
}

# The net one buffer up the tree from a net, or NULL at the root.
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  foreach it [[$driver getInst] getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} { return [$it getNet] }
  }
  return NULL
}

# The first cell above a clock net that is not a buffer (a clock gate), or
# "port" when the net reaches the clock port through buffers alone.
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [clock_parent $net]
  }
  return NULL
}

# The leaves whose clock comes from the given source. A pin must never move
# to a leaf behind another clock gate, which would gate its clock.
proc leaves_from {leaves source} {
  return [lmap leaf $leaves {
    expr {[clock_source [lindex $leaf 2]] eq $source ? $leaf : [continue]}
  }]
}

# Hangs a clock pin from one of the candidate nets through a buffer of its
# own at (x, y). Each net and cell is tried, and the one whose arrival at the
# slow corner comes nearest to the target is kept.
proc hang_clock_pin {pin_name candidates cells x y target name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set old [$iterm getNet]
  set best {}
  foreach net $candidates {
    foreach cell $cells {
      set buffer [hang_through_buffer $iterm $net $cell $x $y $name]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival [get_pins $pin_name] func_slow] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $cell]
      }
      set leaf_net [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
    }
  }
  lassign $best error net cell
  set buffer [hang_through_buffer $iterm $net $cell $x $y $name]
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  return $buffer
}

proc hang_through_buffer {iterm net cell x y name} {
  $iterm disconnect
  $iterm connect $net
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$iterm getName]] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  return [sta::sta_to_db_inst $buffer]
}

proc nearest_leaves {leaves x y count} {
  set ranked [lmap leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net
  }]
  set nets {}
  foreach item [lsort -integer -index 0 $ranked] {
    set net [lindex $item 1]
    if {$net ni $nets} { lappend nets $net }
    if {[llength $nets] == $count} break
  }
  return $nets
}

estimate_parasitics -placement
set leaves [clock_leaves]
lassign [register_arrival_spread func_slow] mean least greatest
puts [format "register tree: %d leaves, mean %.1f ps, spread %.1f ps" [llength $leaves] $mean [expr {$greatest - $least}]]

# SRAM clock pins, each at the registers' mean
set leaf_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_leaves [leaves_from $leaves port]
foreach item $sram_clocks {
  lassign $item iterm old_net
  if {[clock_source $old_net] ne "port"} {
    error "[[$iterm getInst] getName] is not clocked straight from the clock port"
  }
  lassign [$iterm getAvgXY] found x y
  set candidates [nearest_leaves $sram_leaves $x $y 2]
  set parent [clock_parent [lindex $candidates 0]]
  if {$parent ne "NULL"} { lappend candidates $parent }
  set inst_name [[$iterm getInst] getName]
  set name clock_sram_[string map {\\ "" \[ "" \] "" . _} $inst_name]
  hang_clock_pin $inst_name/clk $candidates $leaf_cells [expr {$x / $dbu}] [expr {$y / $dbu}] $mean $name
}

# The SRAM leaves load the nets above them, so the mean is taken again.
estimate_parasitics -placement
lassign [register_arrival_spread func_slow] mean least greatest
puts [format "with SRAM leaves: mean %.1f ps, spread %.1f ps" $mean [expr {$greatest - $least}]]

# The arr_ready flop leaves the block about 300 ps after its clock, so it
# gets an early leaf of its own, 20 ps ahead of the mean. Routed wires
# move it about 10 ps further ahead, which still leaves it inside the port
# register window at both corners.
set arrival_lead 20.0
set ready_flop [sta::sta_to_db_inst [port_register arr_ready]]
set ready_pin  [$ready_flop getName]/CLK
set ready_net  [[$ready_flop findITerm CLK] getNet]
set ready_source [clock_source $ready_net]
lassign [$ready_flop getLocation] x y
set candidates {}
for {set net [clock_parent $ready_net]} {$net ne "NULL" && [clock_source $net] eq $ready_source} {set net [clock_parent $net]} {
  lappend candidates $net
}
foreach net [nearest_leaves [leaves_from $leaves $ready_source] $x $y 2] {
  if {$net ni $candidates} { lappend candidates $net }
}
set ready_cells {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set ready_buffer [hang_clock_pin $ready_pin $candidates $ready_cells \
  [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$mean - $arrival_lead}] clock_arr_ready]
set_dont_touch [$ready_buffer getName]

detailed_placement

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

read_constraints 1
estimate_parasitics -placement

with_scan_enable_free { repair_design }
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold  -hold_margin  $CTS_HOLD_MARGIN -max_buffer_percent 8
detailed_placement
global_connect
check_placement

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

file mkdir build/flow/reports
estimate_parasitics -placement
report_clock_arrivals func_slow
report_clock_arrivals func_fast
file delete build/flow/reports/cts_setup.rpt build/flow/reports/cts_hold.rpt
report_scenes cts
report_cts -out_file build/flow/reports/cts.rpt

write_db $::env(DB_OUT)
