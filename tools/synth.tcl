# ==============================================================================
# synth.tcl : synthesis of the tag matcher at the slow corner
# ==============================================================================
# Run as: gatesyn tools/synth.tcl, with TOP, RESET, RTL_FILES, SDC_FILE and
# SYNTH_DIR set; gatesyn tools/synth.tcl units writes only units.rpt.

source flow/settings.tcl

set top       $::env(TOP)
set out_dir   $::env(SYNTH_DIR)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $NUM_CORES}]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach lib [concat $SLOW_LIB_FILES $ADDITIONAL_LIBS] {
    read_liberty $lib
}
read_lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS]
set_dont_use [join $DONT_USE_CELLS]
set_tie_cells -high $TIEHI_CELL_AND_PORT -low $TIELO_CELL_AND_PORT -per_port

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so the register-by-register checks
# against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET)

# The netlist is flat, so the count by unit comes from a second run that
# keeps the units' borders and writes no netlist. No logic is shared across
# those borders there, so it counts a few percent more cells.
set units_only [expr {"units" in $argv}]
if {$units_only} {
    set_keep_hierarchy {arrival_pipe post_pipe queue_controller bank shadow_list
                        comm_state result_stage reset_init}
}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
if {$units_only} {
    synthesize
    report_cell_usage              > $out_dir/units.rpt
} else {
    file delete -force $out_dir/stages
    synthesize -stages $out_dir/stages

    report_results                 > $out_dir/results.rpt
    report_cell_usage -flat        > $out_dir/cells.rpt
    report_design_area             > $out_dir/area.rpt
    report_checks -path_count 20   > $out_dir/timing.rpt
    write_netlist $out_dir/$top.v
}
