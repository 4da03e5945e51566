# ==============================================================================
# taps.tcl : well taps and row end caps
# ==============================================================================

source flow/scripts/load.tcl

tapcell -distance $TAPCELL_DISTANCE \
        -tapcell_master $TAP_CELL_NAME \
        -endcap_master $TAP_CELL_NAME \
        -halo_width_x $MACRO_HALO \
        -halo_width_y $MACRO_HALO

write_db $::env(DB_OUT)
