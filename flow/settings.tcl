# ==============================================================================
# settings.tcl : flow settings of the tag matcher, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------
set FLOW_HOME                 [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set PLATFORM_DIR              $FLOW_HOME/platforms/asap7
set LIB_DIR                   $PLATFORM_DIR/lib/NLDM
set LEF_DIR                   $PLATFORM_DIR/lef

set TECH_LEF                  $LEF_DIR/asap7_tech_1x_201209.lef
set SC_LEF                    [list $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef \
                                   $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef \
                                   $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS           [list $LEF_DIR/fakeram_256x128.lef \
                                   $LEF_DIR/fakeram7_256x32.lef]

# LVT first, since the first library gives the units
set ASAP7_USE_VT              {LVT RVT SLVT}
proc corner_libs {corner} {
    set files {}
    foreach vt $::ASAP7_USE_VT {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $::LIB_DIR/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::LIB_DIR/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}
set SLOW_LIB_FILES            [corner_libs SS]
set FAST_LIB_FILES            [corner_libs FF]
set ADDITIONAL_LIBS           [list $LIB_DIR/fakeram_256x128.lib \
                                   $LIB_DIR/fakeram7_256x32.lib]

set NUM_CORES                 6

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Every flop must have a scan twin, so DFFHQx4, the negative-edge flops, the
# flops with set and clear, and latches stay out; the scan flops come later.
set DONT_USE_CELLS            {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}
set TIEHI_CELL_AND_PORT       {TIEHIx1_ASAP7_75t_L H}
set TIELO_CELL_AND_PORT       {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set PLACE_SITE                asap7sc7p5t
set ROW_HEIGHT                0.270
set CORE_UTILIZATION          54
set CORE_MARGIN               2.160
# From the synthesis of the frozen RTL: 13,381 um2 of cells after the scan
# swap and 14,045 um2 of SRAM at 53.8% of the core (make outline)
set DIE_AREA                  {0 0 281.880 187.920}
set CORE_AREA                 {2.160 2.160 279.720 185.760}

# Bank columns, west to east; PRQ banks lie next to the west logic
set BANK_ORDER                {*prq* *umq*}
set MACRO_CHANNEL             10.0
# The corridor under the field opens every channel at its south end too
set FIELD_CORRIDOR            19.44
set MACRO_HALO                1.0
# Entry stores of neighbouring pairs stand back to back. Their M4
# obstructions, and the supply bars that end 0.048 um inside them, are wide
# metal, which the M4 spacing table keeps 0.072 um from any other M4.
set MACRO_PAIR_GAP            0.072
set MACRO_ENTRY               fakeram_256x128
set MACRO_BUCKET              fakeram7_256x32

# Pins of every port, fixed from release 1.2 on (flow/scripts/pin_table.py)
set PIN_TABLE                 flow/pin_table.txt

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set SCAN_ENABLE               scan_en
set SCAN_IN                   scan_in
set SCAN_OUT                  scan_out
set SCAN_CHAINS               8
set SCAN_BUFFER               BUFx4_ASAP7_75t_L
set SCAN_FANOUT               24

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set TAP_CELL_NAME             TAPCELL_ASAP7_75t_L
set TAPCELL_DISTANCE          25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Each supply has an M9 strap every 8 um, so every bucket table (8.36 um
# wide) lies under at least one strap of each. The M8 straps lie over rails
# of their own supply (VDD rails 0.27 um above the core edge, VSS rails on
# it, 0.54 um apart) and are narrow enough to keep their spacing to the
# stack pads of the other supply's rails 0.27 um away.
set PDN_RAIL_WIDTH            0.018
set PDN_STRAP_WIDTH           1.600
set PDN_STRAP_PITCH           8.000
set PDN_STRAP_OFFSET          2.000
set PDN_MESH_WIDTH            0.288
set PDN_MESH_PITCH            8.100
set PDN_MESH_FIRST_RAIL       0.270
set PDN_MESH_NET_SHIFT        4.050
set PDN_MESH_CLEARANCE        0.080
set PDN_CUT_PITCH             {0.114 0.114}
set PDN_STACK_CUTS            2
set PDN_BUCKET_STACK_CUTS     4
set PDN_SRAM_BAR_STEP         4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set PLACE_DENSITY             0.50
set SETUP_REPAIR_PASSES       10
set ARRIVAL_SKID              u_arrival_pipe.u_stages.u_skid.*
set ARRIVAL_STRIP_WIDTH       7.0
set RESULT_OUTPUT             {u_result_stage.res_* u_result_stage.u_output_gate.*}
set RESULT_STRIP_WIDTH        8.0
# The registers that take the post data from its pins stand in a strip under
# them, 24 rows deep and 4 um wider than the pins on each side
set POST_CAPTURE_PORTS        {post_data[*]}
set POST_STRIP_DEPTH          6.48
set POST_STRIP_MARGIN         4.0

# Signals stay on M1 to M7, below the supply straps
set MIN_ROUTING_LAYER         M2
set MIN_CLK_ROUTING_LAYER     M4
set MAX_ROUTING_LAYER         M7
set ROUTING_LAYER_ADJUSTMENT  0.25

# ------------------------------------------------------------------------------
# Clock tree, global route and routed repair
# ------------------------------------------------------------------------------
# Margins in ps. Scan links between neighbouring flops on different leaves
# set hold at FF, and each repair leaves them just above its own margin, so
# hold repair keeps 15 ps where sign-off is to read 10.
set CTS_SETUP_MARGIN          10
set CTS_HOLD_MARGIN           15
set GROUTE_SETUP_MARGIN       5
set GROUTE_HOLD_MARGIN        15
set ECO_SETUP_MARGIN          0
set ECO_HOLD_MARGIN           15
# Detailed routing can take hold below the 10 ps that sign-off is to read,
# so the routed repair also runs under that floor
set ECO_HOLD_FLOOR            10
