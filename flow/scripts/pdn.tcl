# ==============================================================================
# pdn.tcl : supply rails on M1 and M2, straps on M9
# ==============================================================================

source flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The M9 straps are the block's supply pins and reach every rail through a
# via stack from M2. M8 carries only the stacks: a horizontal M8 strap would
# lie over rails of the other supply along their whole length and block
# their stacks, which leaves the grid unbuildable.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M9 -width $PDN_STRAP_WIDTH \
    -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET

# The stacks keep to a few cuts, so that their pads on M3 to M8 leave the
# signal tracks under the straps free, and to a wider cut pitch than the
# default, for the cut spacing of the upper via layers.
set stack [list -cut_pitch $PDN_CUT_PITCH -max_columns $PDN_STACK_CUTS -max_rows $PDN_STACK_CUTS]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} {*}$stack

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars under the M9 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo [lrepeat 4 $MACRO_HALO]
add_pdn_connect -grid sram -layers {M4 M9} {*}$stack

pdngen -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

# Thin out the SRAM stacks
# A stack on every supply bar of an SRAM blocks about two M6 tracks in six
# across the whole bank field, where M6 carries the horizontal signals over
# the macros. Only one pair of bars in PDN_SRAM_BAR_STEP keeps its stacks,
# which still leaves a stack every 3 um along each strap over a macro. The
# bars of both SRAMs alternate VSS and VDD every 0.384 um from the macro's
# lower edge.
set bar_pitch [expr {round(0.384 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        lappend macros [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
    }
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach macro $macros {
                lassign $macro x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set bar [expr {($y - $y0) / $bar_pitch}]
                    if {($bar / 2) % $PDN_SRAM_BAR_STEP} {
                        odb::dbSBox_destroy $box
                        incr removed
                    }
                    break
                }
            }
        }
    }
}
puts "SRAM stack shapes removed: $removed"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(DB_OUT)
