# ==============================================================================
# routing_layers.tcl : signal and supply layers of the routed design
# ==============================================================================

proc fail {message} {
  puts "FAIL routing_layers: $message"
  exit 1
}

# Signals on M1 to M7, straps only on M8 and M9. On M3 to M7 the supplies
# have nothing but via stacks, whose pads are well under this length.
set top_signal_level   7
set longest_stack_pad  2.0

set database [expr {[info exists ::env(DB_IN)] ? $::env(DB_IN) : "build/flow/final.odb"}]
if {![file exists $database]} { fail "no $database" }
read_db $database
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc via_level {via} {
  return [[$via getTopLayer] getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Signal and clock nets
# ------------------------------------------------------------------------------

set faults {}
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [via_level $via]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_signal_level} {
      lappend faults "signal net [$net getName] reaches routing level $level"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_signal_level} {
        lappend faults "port [$bterm getName] has a pin on routing level $level"
      }
    }
  }
}
if {!$routed_nets} { fail "no routed signal nets in $database" }

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend faults "special net [$net getName] is no supply"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      set length [expr {max([$box getDX], [$box getDY]) / $dbu}]
      if {$level > 2 && $level <= $top_signal_level && $length > $longest_stack_pad} {
        lappend faults [format "supply %s has a %.1f um strap on %s" [$net getName] $length [$layer getName]]
      }
      if {$level > $top_signal_level} {
        dict incr strap_layers [$layer getName]
      }
    }
  }
}
if {![dict size $strap_layers]} { fail "no supply straps above M7" }

if {[llength $faults]} {
  fail "[llength $faults] faults, first: [join [lrange $faults 0 2] {; }]"
}
puts [format "PASS routing_layers: %d routed signal nets on M1 to M7, supply wires above M7 only on %s" \
  $routed_nets [join [dict keys $strap_layers] { and }]]
