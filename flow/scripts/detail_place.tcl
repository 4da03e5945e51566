# ==============================================================================
# detail_place.tcl : design repair and legal placement
# ==============================================================================

source flow/scripts/load.tcl

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(VERILOG_OUT)
