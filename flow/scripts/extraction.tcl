# ==============================================================================
# extraction.tcl : via resistance for the extractor
# ==============================================================================

# The kit's technology LEF gives its cut layers no resistance, so the
# extractor would leave the vias out and read routed paths a few ps fast.
# The cut layers take the via values of the kit's RC settings (kilo-ohm there).
set rc_settings [open $::PLATFORM_DIR/setRC.tcl]
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_settings
