# ==============================================================================
# finish.tcl : final database, netlist, parasitics and timing
# ==============================================================================

source flow/scripts/open_stage.tcl
source flow/scripts/clock_arrival.tcl
open_stage $::env(DB_IN)

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF are
# written first.
write_db  $::env(DB_OUT)
write_def build/flow/final.def

# Taps, fillers and decaps have no logic and stay out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells build/flow/tag_matcher.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
write_spef build/flow/tag_matcher.spef
read_spef build/flow/tag_matcher.spef

# Port budgets count from the register nearest the mean clock arrival, so
# the constraints are read again on the extraction, as sign-off reads them,
# and the parasitics once more for the output loads that they set.
read_constraints 1
read_spef build/flow/tag_matcher.spef

file delete build/flow/reports/final_setup.rpt build/flow/reports/final_hold.rpt
report_scenes final
report_clock_arrivals func_slow
report_clock_arrivals func_fast

report_cell_usage -verbose > build/flow/reports/final_cells.rpt
report_design_area
