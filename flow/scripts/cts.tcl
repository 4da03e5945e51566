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

# Each SRAM clock pin hangs on the output of its own clock gate. The gates
# come off before the tree is built, because the tree builder would give
# them a tree of their own that is not balanced against the registers. Each
# gate gets its own leaf after the tree.
#
# The gates are sized up from the wrapper's cell, because the SRAM clock pin
# (25 fF) gives the small gate a slew of 119 ps and a delay of 82 ps at SS.
set sram_gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram_pin [$inst findITerm clk]
  set gated_net [$sram_pin getNet]
  set driver [expr {$gated_net eq "NULL" ? "NULL" : [$gated_net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
      || [llength [$gated_net getITerms]] != 2 || [llength [$gated_net getBTerms]]} {
    error "[$inst getName]/clk is not on the output of a clock gate of its own"
  }
  [$driver getInst] swapMaster $sram_gate_cell
  set gate_pin [[$driver getInst] findITerm CLK]
  lappend sram_gates [list $gate_pin [$gate_pin getNet] $sram_pin]
  $gate_pin disconnect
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
# own at (x, y). Each net and cell is tried, and the one that brings the
# arrival at the measured pin nearest to the target at the slow corner is
# kept. The measured pin is the hung pin itself or one behind it.
proc hang_clock_pin {pin_name measured_pin candidates cells x y target name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set old [$iterm getNet]
  set best {}
  foreach net $candidates {
    foreach cell $cells {
      set buffer [hang_through_buffer $iterm $net $cell $x $y $name]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival [get_pins $measured_pin] func_slow] - $target)}]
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

# SRAM clock gates, each on a leaf from the port, early by the gate's own
# delay so that the SRAM clock pin behind it arrives at the registers' mean.
# Each gate moves beside its SRAM clock pin first, which keeps its own delay
# short. The taps tried are the nearest leaves, their parents and the
# nearest leaf's grandparent. Taps higher up load the trunk and delay every
# register behind it.
set leaf_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set sram_leaves [leaves_from $leaves port]
foreach item $sram_gates {
  lassign $item gate_pin old_net sram_pin
  set gate [$gate_pin getInst]
  set gate_name [$gate getName]
  if {[clock_source $old_net] ne "port"} {
    error "$gate_name is not clocked straight from the clock port"
  }
  lassign [$sram_pin getAvgXY] found x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  set nearest [nearest_leaves $sram_leaves $x $y 3]
  set candidates $nearest
  foreach net $nearest {
    set parent [clock_parent $net]
    if {$parent ne "NULL" && $parent ni $candidates} { lappend candidates $parent }
  }
  set parent [clock_parent [lindex $nearest 0]]
  set grandparent [expr {$parent eq "NULL" ? "NULL" : [clock_parent $parent]}]
  if {$grandparent ne "NULL" && $grandparent ni $candidates} { lappend candidates $grandparent }
  set sram_name [[$sram_pin getInst] getName]
  set name clock_sram_[string map {\\ "" \[ "" \] "" . _} $sram_name]
  hang_clock_pin $gate_name/CLK $sram_name/clk $candidates $leaf_cells \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $mean $name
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
set ready_buffer [hang_clock_pin $ready_pin $ready_pin $candidates $ready_cells \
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

# Each SRAM pin must still hang on its own gate, and each gate on the port
foreach item $sram_gates {
  lassign $item gate_pin old_net sram_pin
  set gate_name [[$gate_pin getInst] getName]
  set sram_name [[$sram_pin getInst] getName]
  set gated_net [$sram_pin getNet]
  if {[$gated_net getFirstOutput] eq "NULL" || [[[$gated_net getFirstOutput] getInst] getName] ne $gate_name} {
    error "$sram_name/clk has left the output of $gate_name"
  }
  if {[clock_source [$gate_pin getNet]] ne "port"} {
    error "$gate_name is not clocked straight from the clock port"
  }
  set gate_time [clock_arrival [get_pins $gate_name/CLK] func_slow]
  set pin_time  [clock_arrival [get_pins $sram_name/clk] func_slow]
  puts [format "SRAM gate %s: gate %.1f ps, pin %.1f ps, gate delay %.1f ps" \
    $gate_name $gate_time $pin_time [expr {$pin_time - $gate_time}]]
}

report_clock_arrivals func_slow
report_clock_arrivals func_fast
file delete build/flow/reports/cts_setup.rpt build/flow/reports/cts_hold.rpt
report_scenes cts
report_cts -out_file build/flow/reports/cts.rpt

write_db $::env(DB_OUT)
