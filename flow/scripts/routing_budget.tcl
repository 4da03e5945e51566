# ==============================================================================
# routing_budget.tcl : net demand against tracks at field boundaries
# ==============================================================================

source flow/settings.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Bank field
# ------------------------------------------------------------------------------
# Columns are the x spans of the macros, channels the gaps between them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spans {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $spans] && $x0 <= [lindex $spans end 1] + 100} {
    lassign [lindex $spans end] sx0 sx1 sy0 sy1
    set spans [lreplace $spans end end [list $sx0 [expr {max($sx1, $x1)}] [expr {min($sy0, $y0)}] [expr {max($sy1, $y1)}]]]
  } else {
    lappend spans [list $x0 $x1 $y0 $y1]
  }
}
set field_x0 [lindex $spans 0 0]
set field_y0 [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 2 }]]
set field_y1 [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
set channels {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}

# ------------------------------------------------------------------------------
# Net boxes
# ------------------------------------------------------------------------------
# Each signal net's pin box, supply and clock nets aside
set net_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} continue
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend net_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
# Tracks of a layer that cross a cut from lo to hi, less those that a supply
# wire or a macro obstruction of that layer covers anywhere between the
# lines near and far, which bound the stretch that a wire must pass.
proc layer_blocks {layer_name} {
  set blocks {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            if {[[$shape getTechLayer] getName] eq $layer_name} {
              lappend blocks [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne $layer_name} continue
      set rect [odb::Rect]
      $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
      $transform apply $rect
      lappend blocks [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $blocks
}

proc tracks_across {layer_name lo hi near far vertical_cut} {
  if {![dict exists $::blocks_by_layer $layer_name]} {
    dict set ::blocks_by_layer $layer_name [layer_blocks $layer_name]
  }
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set positions [lsort -integer [expr {$vertical_cut ? [$grid getGridY] : [$grid getGridX]}]]
  # Covered intervals across the cut, from the shapes on the stretch
  set covered {}
  foreach shape [dict get $::blocks_by_layer $layer_name] {
    lassign $shape x0 y0 x1 y1
    if {$vertical_cut} {
      if {$x1 < $near || $x0 > $far} continue
      lappend covered [list $y0 $y1]
    } else {
      if {$y1 < $near || $y0 > $far} continue
      lappend covered [list $x0 $x1]
    }
  }
  set covered [lsort -integer -index 0 $covered]
  set total 0
  set free 0
  set index 0
  set reach -1
  foreach position $positions {
    if {$position < $lo || $position > $hi} continue
    incr total
    while {$index < [llength $covered] && [lindex $covered $index 0] <= $position} {
      set reach [expr {max($reach, [lindex $covered $index 1])}]
      incr index
    }
    if {$reach < $position} { incr free }
  }
  return [list $total $free]
}
set blocks_by_layer [dict create]

# ------------------------------------------------------------------------------
# Demand
# ------------------------------------------------------------------------------
# Nets whose pin box crosses a cut line within the span from lo to hi, and
# of those, the nets whose box lies within that span, which have no other way
proc nets_across {lo hi line vertical_cut} {
  set count 0
  set within 0
  foreach box $::net_boxes {
    lassign $box x0 y0 x1 y1
    if {$vertical_cut} {
      if {$x0 < $line && $x1 > $line && $y0 < $hi && $y1 > $lo} {
        incr count
        if {$y0 >= $lo && $y1 <= $hi} { incr within }
      }
    } else {
      if {$y0 < $line && $y1 > $line && $x0 < $hi && $x1 > $lo} {
        incr count
        if {$x0 >= $lo && $x1 <= $hi} { incr within }
      }
    }
  }
  return [list $count $within]
}

# Nets with a pin box inside a channel and another pin outside it
proc nets_leaving {x0 x1 y0 y1} {
  set count 0
  foreach box $::net_boxes {
    lassign $box bx0 by0 bx1 by1
    set inside  [expr {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1}]
    set outside [expr {$bx0 < $x0 || $bx1 > $x1 || $by0 < $y0 || $by1 > $y1}]
    if {$inside && $outside} { incr count }
  }
  return $count
}

set report [open $::env(REPORT) w]
proc row {args} {
  puts $::report [format "%-28s %-6s %8s %8s %8s %8s" {*}$args]
}
row Boundary Layer Tracks Free Nets Within
set um [expr {1.0 / $dbu}]

# Channel mouths, north and south
set index 0
foreach channel $channels {
  lassign $channel x0 x1
  foreach {end line} [list north $field_y1 south $field_y0] {
    if {$end eq "south" && $field_y0 <= [$core yMin]} continue
    lassign [nets_across $x0 $x1 $line 0] nets within
    foreach layer {M3 M5 M7} {
      lassign [tracks_across $layer $x0 $x1 [expr {$line - 100}] [expr {$line + 100}] 0] total free
      row "channel $index $end" $layer $total $free $nets $within
    }
  }
  row "channel $index leaving" - - - [nets_leaving $x0 $x1 $field_y0 $field_y1] -
  incr index
}

# M6 over each column, at its middle
set index 0
foreach span $spans {
  lassign $span x0 x1 y0 y1
  set line [expr {($x0 + $x1) / 2}]
  lassign [tracks_across M6 $y0 $y1 $x0 $x1 1] total free
  row "column $index" M6 $total $free {*}[nets_across $y0 $y1 $line 1]
  incr index
}

# West logic against the field, beside the columns and across the band and corridor
set line [expr {$field_x0 - 1}]
foreach {part lo hi} [list field $field_y0 $field_y1 band $field_y1 [$core yMax] corridor [$core yMin] $field_y0] {
  if {$hi <= $lo} continue
  lassign [nets_across $lo $hi $line 1] nets within
  set layers [expr {$part eq "field" ? {M6} : {M2 M4 M6}}]
  if {$part eq "field"} {
    lassign [lindex $spans 0] near far
  } else {
    set near [expr {$line - 100}]
    set far  [expr {$line + 100}]
  }
  foreach layer $layers {
    lassign [tracks_across $layer $lo $hi $near $far 1] total free
    row "west edge $part" $layer $total $free $nets $within
  }
}
close $report
puts "routing budget written to $::env(REPORT)"
