# ==============================================================================
# pdn.tcl : rails on M1 and M2, straps on M8 and M9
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

# Wider cut pitch than the default in the stacks, for the cut spacing of the
# upper via layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $PDN_CUT_PITCH

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars under the M9 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo [lrepeat 4 $MACRO_HALO]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $PDN_CUT_PITCH

pdngen -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(DB_OUT)
