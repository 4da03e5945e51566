# ==============================================================================
# floorplan_check.tcl : placed design against the floorplan and scan targets
# ==============================================================================

source flow/scripts/load.tcl

# Listed misses
# A target that the design misses after the attempts that its record names
# stands in tb/pending as floorplan_ITEM with its figure and cause, and is
# reported as MISS. A listed target that passes fails, so that the row never
# outlives its miss.
set pending_file tb/pending
set listed [dict create]
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.+)$} $line -> item reason]} {
        dict set listed $item $reason
    } elseif {[regexp {^floorplan_} $line]} {
        close $handle
        error "floorplan check: unparsed line in $pending_file: $line"
    }
}
close $handle

set failures 0
proc judge {ok item detail} {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {[dict exists $::listed $item]} {
        if {$ok} {
            set verdict FAIL
            set detail "$detail, but listed as a miss in $::pending_file"
        } else {
            set verdict MISS
        }
        set ok [expr {!$ok}]
    }
    puts [format "%-4s %-22s %s" $verdict $item $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
judge [expr {abs($die_width / $die_height - 1.5) < 0.001}] outline \
    [format "die %.3f x %.3f um, ratio %.4f, east-west the long side" $die_width $die_height \
         [expr {$die_width / $die_height}]]

set expected [lmap value [concat $DIE_AREA $CORE_AREA] {expr {round($value * $dbu)}}]
set actual   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
                   [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
judge [expr {$expected eq $actual}] outline_settings "die and core as DIE_AREA and CORE_AREA"

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start     [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$start eq "NULL"} {
    judge 0 utilization "no starting cell area in the database"
} else {
    set utilization [expr {100 * ([$start getValue] + $macro_area) / $core_area}]
    judge [expr {abs($utilization - $CORE_UTILIZATION) <= 1.5}] utilization \
        [format "%.1f%% at the start (target %d%%)" $utilization $CORE_UTILIZATION]
}

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------
set halo    [expr {round($MACRO_HALO * $dbu)}]
set macros  {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name   [$inst getName]
    set orient [$inst getOrient]
    judge [expr {$orient in {R0 MY MX R180}}] macro_orientation "$name $orient"
    if {[[$inst getMaster] getName] eq $MACRO_ENTRY} {
        lappend columns [list [[$inst getBBox] xMin] $inst]
    }
}
judge [expr {[llength $macros] == 16 && [llength $columns] == 8}] macro_count \
    "[llength $macros] macros, [llength $columns] entry stores"

# Columns alternate MY and R0 from the west, so that each pair's pins face
# one channel, and PRQ banks come first
set columns [lsort -integer -index 0 $columns]
set index 0
set ranks {}
foreach column $columns {
    set inst [lindex $column 1]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    judge [expr {[$inst getOrient] eq $want}] column_pairs "column $index [$inst getName] [$inst getOrient]"
    set rank [llength $BANK_ORDER]
    foreach pattern [lreverse $BANK_ORDER] {
        if {[string match -nocase $pattern [$inst getName]]} {
            set rank [lsearch $BANK_ORDER $pattern]
        }
    }
    lappend ranks $rank
    incr index
}
judge [expr {$ranks eq [lsort -integer $ranks]}] bank_order "queue rank by column, west to east: $ranks"

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies within the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] keep_outs "$intruders cells within $MACRO_HALO um of a macro"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set bank_west [lindex [lindex $columns 0] 0]
set band_low  0
foreach macro $macros {
    set band_low [expr {max($band_low, [[$macro getBBox] yMax])}]
}
set sides {
    arr_*  west  M4
    post_* north M5
    res_*  east  M4
    clk    south M5
    rst_n  south M5
    scan_* south M5
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    set want ""
    foreach {pattern side layer} $sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set layers [lsort -unique [lmap pin [$bterm getBPins] {
        [[lindex [$pin getBoxes] 0] getTechLayer] getName
    }]]
    switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_low}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok || $layers ne $layer} {
        puts "  $name is not on the $side edge on $layer ($layers)"
        incr misplaced
    }
}
judge [expr {$misplaced == 0}] pin_sides "$misplaced pins off their edge or layer"

# Every pin exactly at its row of the pin table, and every row a port
set rows    [dict create]
set channel [open $PIN_TABLE]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(#|$)} $line]} {
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
}
close $channel

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $rows $name]} {
        puts "  $name has no row in $PIN_TABLE"
        incr moved
        continue
    }
    lassign [dict get $rows $name] layer x y width height
    dict unset rows $name
    set want [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
                               [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
        expr {round($value * $dbu)}
    }]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [list $layer {*}$want]]} {
        if {$moved < 5} {
            puts "  $name stands at {$shapes}, the table at {$layer $want}"
        }
        incr moved
    }
}
foreach name [dict keys $rows] {
    puts "  $name is in $PIN_TABLE but not a port"
    incr moved
}
judge [expr {$moved == 0}] pin_table "$moved pins off their row of $PIN_TABLE"

set clock_box [[$block findBTerm clk] getBBox]
set clock_gap [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $bank_west)}]]
judge [expr {$clock_gap <= 2 * $MACRO_HALO + 1}] clock_pin \
    [format "%.2f um from the west edge of the bank field" $clock_gap]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is followed from its scan input through the flops' SI and QN
# pins, across buffers and inverters, to its scan output; every scan flop
# must lie on exactly one chain.
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc scan_loads {net scan_out} {
    set found {}
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {[lsearch [$net getBTerms] $scan_out] >= 0} {
                lappend found port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[passes_through $inst]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $next
    }
    return $found
}

# A chain must not end on a flop fed from a pin through buffers alone
proc fed_from_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL" || [$driver getObjectType] ne "dbITermObj"
            || ![passes_through [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        judge 0 scan_flops "[$inst getName] is a flop without scan"
    }
}

set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in  [$block findBTerm "$SCAN_IN\[$chain\]"]
    set scan_out [$block findBTerm "$SCAN_OUT\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        judge 0 scan_chain_$chain "scan ports missing or open"
        continue
    }
    set loads  [scan_loads [$scan_in getNet] $scan_out]
    set length 0
    set last   ""
    while {[llength $loads] == 1 && [lindex $loads 0] ne "port"} {
        set last [lindex $loads 0]
        if {[dict exists $visited [$last getName]]} {
            break
        }
        dict set visited [$last getName] $chain
        incr length
        set loads [scan_loads [[$last findITerm QN] getNet] $scan_out]
    }
    set ended [expr {$loads eq "port" && $last ne ""}]
    judge $ended scan_chain_$chain "$length flops from $SCAN_IN\[$chain\] to $SCAN_OUT\[$chain\]"
    if {$ended} {
        set data [[$last findITerm D] getNet]
        judge [expr {$data ne "NULL" && ![fed_from_port $data]}] scan_chain_end \
            "chain $chain ends at [$last getName]"
    }
    lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {[dict size $visited] == $scan_flops}] scan_coverage \
    "[dict size $visited] of $scan_flops scan flops on the chains"
judge [expr {$longest - $shortest <= 1}] scan_balance "chains of $shortest to $longest flops"

# Scan enable: buffers and inverters only, each within the fanout, down to
# every SE pin
set pending [list [[$block findBTerm $SCAN_ENABLE] getNet]]
set reached 0
set widest  0
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set widest  [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr reached
        } elseif {[passes_through $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
judge [expr {$reached == $scan_flops}] scan_enable "$reached of $scan_flops SE pins through the tree"
judge [expr {$widest <= $SCAN_FANOUT + 1}] scan_enable_fanout "largest net of the tree has $widest pins"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set tech [$block getTech]
set top_signal [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
judge [expr {$top_signal <= 7 && [$block getMaxRoutingLayer] <= 7}] signal_layers \
    "signals up to $MAX_ROUTING_LAYER, block limit level [$block getMaxRoutingLayer]"

# Supplies run on the rails of M1 and M2 and the straps of M8 and M9. Other
# layers may hold only the pads of via stacks, no longer than a strap is wide
set strap_layers {}
set pad_limit [expr {round(($PDN_STRAP_WIDTH + 0.1) * $dbu)}]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2 M8 M9} || max([$box getDX], [$box getDY]) > $pad_limit} {
                lappend strap_layers $layer
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
judge [expr {$strap_layers eq {M1 M2 M8 M9}}] supply_layers "rails and straps on $strap_layers"

set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [$bterm getSigType] [[$box getTechLayer] getName] 1
        }
    }
}
set signal_pins [lsort [dict keys [dict get $pin_layers SIGNAL]]]
set supply_pins [lsort -unique [concat [dict keys [dict get $pin_layers POWER]] \
                                       [dict keys [dict get $pin_layers GROUND]]]]
judge [expr {$signal_pins eq {M4 M5}}] signal_pins "signal pins on $signal_pins"
judge [expr {$supply_pins eq "M9"}] supply_pins "supply pins on $supply_pins"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    error "floorplan check: $failures failures"
}
puts "floorplan check: passed"
