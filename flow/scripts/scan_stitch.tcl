# ==============================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ==============================================================================

source flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set clock_port  [$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set scan_enable [$block findNet $SCAN_ENABLE]

# A flop can end a chain only if shift mode clocks it, straight from the clock
# pin or through clock gates opened by the scan enable, and if its data input
# does not come from a port. The first flop behind a pin, such as the first
# reset flop, would otherwise drive a scan output.
proc clocked_in_shift {net} {
    global clock_port scan_enable
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[lsearch [$net getBTerms] $clock_port] >= 0} {
            return 1
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL" || [$driver getObjectType] ne "dbITermObj"} {
            return 0
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set test [[$inst findITerm SE] getNet]
            if {$test eq "NULL" || [$test getName] ne [$scan_enable getName]} {
                return 0
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return 0
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
proc from_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL" || [$driver getObjectType] ne "dbITermObj"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst getFirstInput] getNet]
    }
    return 0
}
proc can_end_chain {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [from_port $data]} {
        return 0
    }
    return [clocked_in_shift [[$inst findITerm CLK] getNet]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flop_count [llength $flops]
if {$flop_count < $SCAN_CHAINS} {
    error "only $flop_count scan flops"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# The flops are cut into vertical strips of equal count, one a chain. Each
# chain runs north up the western half of its strip and back south down the
# eastern half, so it starts and ends at the south edge with the scan pins.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $flop_count / $SCAN_CHAINS}]
    set last  [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -index 1 -decreasing [lrange $strip $half end]]
    set order [lmap flop [concat $up $down] {lindex $flop 2}]

    # Move the nearest flop that may end a chain to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[can_end_chain [lindex $order $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain has no flop that shift mode reaches"
    }
    set tail  [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Each scan port gets a buffer of its own beside its pin, as the other ports
# got theirs before placement.
proc port_buffer {bterm inside outside name} {
    set box    [$bterm getBBox]
    set core   [$::block getCoreArea]
    set x      [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y      [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::SCAN_BUFFER] $name]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set chain 0
foreach order $chains {
    set scan_in [$block findBTerm "$SCAN_IN\[$chain\]"]
    set scan_out [$block findBTerm "$SCAN_OUT\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }

    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "$SCAN_IN\[$chain\]"]
        $scan_in connect $port_net
    }
    set net [odb::dbNet_create $block ${SCAN_IN}_buffered_$chain]
    port_buffer $scan_in $port_net $net ${SCAN_IN}_buffer_$chain

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    # The scan output was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        set driver [$tied getFirstDriverTerm]
        if {[llength [$tied getITerms]] == 1 && $driver ne "NULL"
            && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    port_buffer $scan_out $net $port_net ${SCAN_OUT}_buffer_$chain

    puts [format "scan chain %d: %5d flops, ends at %s" $chain [llength $order] \
              [[lindex $order end] getName]]
    incr chain
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Sinks are split by location into groups of at most SCAN_FANOUT, and each
# group gets a buffer at its centre, level by level up to one buffer at the
# port.
unset_dont_touch [get_nets $SCAN_ENABLE]

proc split_sinks {sinks} {
    if {[llength $sinks] <= $::SCAN_FANOUT} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_sinks [lrange $sorted $half end]]]
}

set sinks {}
foreach iterm [$scan_enable getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [sta::db_to_sta_pin $iterm]]
}

set level 0
while {[llength $sinks] > 1} {
    set next {}
    foreach group [split_sinks $sinks] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $SCAN_BUFFER \
                        -load_pins [lmap sink $group {lindex $sink 2}] \
                        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                        -buffer_name scan_enable_buffer -net_name scan_enable_net]
        set input [[sta::sta_to_db_inst $buffer] findITerm A]
        lappend next [list $x $y [sta::db_to_sta_pin $input]]
    }
    puts "scan enable tree level $level: [llength $next] buffers"
    set sinks $next
    incr level
}

global_connect

write_db $::env(DB_OUT)
