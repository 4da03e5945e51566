# ==============================================================================
# pdn.tcl : supply rails on M1 and M2, mesh on M8 and M9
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
# via stack from M2. The M8 straps of the mesh are added after the grid is
# built, because the grid builder takes a strap layer that runs along the
# rails for one that must cross them and fails on the whole core.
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
# The SRAMs' supply pins are horizontal M4 bars under the M9 straps. A
# bucket table draws its current through a single strap of each supply, so
# its stacks take four cuts along the bar on every via layer that allows an
# array. The kit's V5 via has one cut. Wider stacks leave the M6 tracks
# between the bars free and only cost M5 and M7 tracks under the strap.
define_pdn_grid -name bucket_sram -voltage_domains CORE -macro -cells $MACRO_BUCKET \
    -orient {R0 MY MX R180} -halo [lrepeat 4 $MACRO_HALO]
add_pdn_connect -grid bucket_sram -layers {M4 M9} -cut_pitch $PDN_CUT_PITCH \
    -max_columns $PDN_BUCKET_STACK_CUTS -max_rows $PDN_STACK_CUTS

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

# ------------------------------------------------------------------------------
# M8 mesh
# ------------------------------------------------------------------------------
# Each M8 strap is centred on a rail of its own supply, so that the stack pads
# of the other supply's rails, 0.27 um away, keep their spacing. The straps
# stop short of the macros, whose thinned stacks leave pads off the row grid,
# and of any other shape that would break their spacing or leave a step. A
# strap joins the M9 straps of its supply through the stacks of the rail
# beneath it, whose M8 pads it covers, so a piece that covers no such pad is
# left out.
set tech      [ord::get_db_tech]
set m8        [$tech findLayer M8]
set half      [expr {round($PDN_MESH_WIDTH * $dbu / 2)}]
set clearance [expr {round($PDN_MESH_CLEARANCE * $dbu)}]
set core      [$block getCoreArea]
set rail_y0   [expr {[$core yMin] + round($PDN_MESH_FIRST_RAIL * $dbu)}]
set rail_step [expr {round($PDN_MESH_PITCH * $dbu)}]
set net_step  [expr {round($PDN_MESH_NET_SHIFT * $dbu)}]

# M8 shapes of each supply, vias included
set m8_boxes {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $m8} {
                    dict lappend m8_boxes $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
}
set straps 0
foreach net {VDD VSS} other {VSS VDD} offset [list 0 $net_step] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set y [expr {$rail_y0 + $offset}]} {$y < [$core yMax]} {incr y $rail_step} {
        set y0 [expr {$y - $half}]
        set y1 [expr {$y + $half}]

        # Free spans between the macros, the other supply's shapes and any
        # shape of its own supply that sticks out of the strap
        set obstacles $macros
        lappend obstacles {*}[dict get $m8_boxes $other]
        foreach box [dict get $m8_boxes $net] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y0 || $by1 > $y1} {
                lappend obstacles $box
            }
        }
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by0 >= $y1 + $clearance || $by1 <= $y0 - $clearance} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$sx0 < $bx0 - $clearance} {
                    lappend cut [list $sx0 [expr {min($sx1, $bx0 - $clearance)}]]
                }
                if {$sx1 > $bx1 + $clearance} {
                    lappend cut [list [expr {max($sx0, $bx1 + $clearance)}] $sx1]
                }
            }
            set spans $cut
        }

        # Pieces that cover a stack pad of their own supply
        set pads {}
        foreach box [dict get $m8_boxes $net] {
            lassign $box bx0 by0 bx1 by1
            if {$by0 < $y1 && $by1 > $y0} {
                lappend pads [list $bx0 $bx1]
            }
        }
        foreach span $spans {
            lassign $span sx0 sx1
            set joined 0
            foreach pad $pads {
                lassign $pad px0 px1
                if {$px0 >= $sx0 && $px1 <= $sx1} {
                    set joined 1
                    break
                }
            }
            if {$joined} {
                odb::dbSBox_create $swire $m8 $sx0 $y0 $sx1 $y1 STRIPE
                incr straps
            }
        }
    }
}
puts "M8 mesh: $straps straps"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(DB_OUT)
