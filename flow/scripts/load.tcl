# ==============================================================================
# load.tcl : libraries, previous stage and constraints
# ==============================================================================

source flow/settings.tcl

foreach lib [concat $SLOW_LIB_FILES $ADDITIONAL_LIBS] {
    read_liberty $lib
}

if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

read_sdc $::env(SDC_FILE)
source $PLATFORM_DIR/setRC.tcl
set_dont_use [join $DONT_USE_CELLS]

# Routing layers need the tracks that the floorplan makes
if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                       -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
    set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        $ROUTING_LAYER_ADJUSTMENT
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
