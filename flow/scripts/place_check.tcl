# ==============================================================================
# place_check.tcl : constraints, macros and supplies on the placed design
# ==============================================================================

source flow/scripts/load.tcl

set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
                -loops -generated_clocks
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0]"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$unconnected < 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "place check: [llength $failures] failures with $::env(SDC_FILE)"
}
puts "place check: passed with $::env(SDC_FILE)"
