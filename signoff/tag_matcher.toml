# Sign-off configuration of the tag matcher
include = "signoff/tag_matcher.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/tag_matcher.v"
def   = "build/flow/final.def"
gds   = "build/flow/tag_matcher.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Reserved port bits
[[allow]]
what   = "unread_input"
names  = [
  "arr_data[71]", "arr_data[72]", "arr_data[73]", "arr_data[74]", "arr_data[75]", "arr_data[76]",
  "arr_data[77]", "arr_data[78]", "arr_data[79]", "arr_data[80]", "arr_data[81]", "arr_data[82]",
  "arr_data[83]", "arr_data[84]", "arr_data[85]", "arr_data[86]", "arr_data[87]", "arr_data[88]",
  "arr_data[89]", "arr_data[90]", "arr_data[91]", "arr_data[92]", "arr_data[93]", "arr_data[94]",
  "arr_data[95]", "arr_data[96]", "arr_data[97]", "arr_data[98]", "arr_data[99]", "arr_data[100]",
  "arr_data[101]", "arr_data[102]", "arr_data[103]", "arr_data[104]", "arr_data[105]",
  "arr_data[106]", "arr_data[107]", "arr_data[108]", "arr_data[109]", "arr_data[110]",
  "arr_data[111]", "arr_data[112]", "arr_data[113]", "arr_data[114]", "arr_data[115]",
  "arr_data[116]", "arr_data[117]", "arr_data[118]", "arr_data[119]", "arr_data[120]",
  "arr_data[121]", "arr_data[122]", "arr_data[123]", "arr_data[124]", "arr_data[125]",
  "arr_data[126]", "arr_data[127]"
]
reason = "arrival header bits 127:71 are reserved and ignored by the matcher"

[[allow]]
what   = "unread_input"
names  = [
  "post_data[102]", "post_data[103]", "post_data[104]", "post_data[105]", "post_data[106]",
  "post_data[107]", "post_data[108]", "post_data[109]", "post_data[110]", "post_data[111]",
  "post_data[112]", "post_data[113]", "post_data[114]", "post_data[115]", "post_data[116]",
  "post_data[117]", "post_data[118]", "post_data[119]", "post_data[120]", "post_data[121]",
  "post_data[122]", "post_data[123]"
]
reason = "post packet bits 123:102 are reserved and ignored by every opcode"

# Committed hand-off views, copied from the release build by make views
[[rebuilt]]
committed = "views/tag_matcher.lef"
built     = "build/handoff/tag_matcher.lef"

[[rebuilt]]
committed = "views/tag_matcher_*.lib"
built     = "build/handoff/tag_matcher_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/handoff/*.sdc"

# Throughput clause at the second entries of many buckets, each queue
[[goal]]
figure = "bench_prq_second_arrival_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_prq_second_post_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_umq_second_arrival_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_umq_second_post_cycles_per_op"
max    = 2.0

# The same clause where the matched entry has another behind it
[[goal]]
figure = "bench_prq_middle_arrival_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_prq_middle_post_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_umq_middle_arrival_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_umq_middle_post_cycles_per_op"
max    = 2.0

# Own checks on their test cases
[[fault]]
name    = "reset_state_valid"
patch   = "tests/cases/reset_state_valid.patch"
command = "make check_reset_state THREADS=3"
says    = "FAIL reset_state: arr_ready 0, post_ready 0, res_valid x"

[[fault]]
name    = "sram_enable_fetch"
patch   = "tests/cases/sram_enable_fetch.patch"
command = "make bench THREADS=3"
says    = "entry store enabled with its clock gated off"

[[fault]]
name    = "read_sample_late"
patch   = "tests/cases/read_sample_late.patch"
command = "make bench THREADS=3"
says    = "bucket word used later than the cycle after its read"

[[fault]]
name    = "stage_fixed_reordered"
patch   = "tests/cases/stage_fixed_reordered.patch"
command = "make bench THREADS=2"
says    = "stage fixed part is not the fields from key to words of op_t"

[[fault]]
name    = "write_register_idle_load"
patch   = "tests/cases/write_register_idle_load.patch"
command = "make proof_store_enable PROOF_JOBS=2"
says    = "FAIL proof_store_enable: task prove ended FAIL"

# The post pipe's proof takes about six minutes, so its case runs at a
# release only
[[fault]]
name    = "stage_enter_on_hold"
patch   = "tests/cases/stage_enter_on_hold.patch"
command = "make proof_bucket_gate PROOF_JOBS=2"
says    = "FAIL proof_bucket_gate: task bmc ended FAIL"
release = true

[[fault]]
name    = "floorplan_macro_turned"
build   = "make case_floorplan_macro_turned SCRATCH=yes THREADS=3"
command = "make floorplan_check THREADS=3 -o build/flow/place.odb"
says    = "FAIL column_pairs"
needs   = ["build/flow/place.odb"]

[[fault]]
name    = "floorplan_pin_moved"
build   = "make case_floorplan_pin_moved SCRATCH=yes THREADS=3"
command = "make floorplan_check THREADS=3 -o build/flow/place.odb"
says    = "FAIL pin_table"
needs   = ["build/flow/place.odb"]

# The cases on the routed database and the views take a minute or two
# each, so they run at a release only
[[fault]]
name    = "clock_arrival_sram"
build   = "make case_clock_arrival_sram SCRATCH=yes THREADS=3"
command = "make check_clock_arrival THREADS=3 -o build/flow/final.odb -o build/flow/tag_matcher.spef"
says    = "FAIL clock_arrival: 2 pins without a clock arrival, first u_umq.g_bank[3].u_bank.u_bucket_ram.u_macro/clk"
needs   = ["build/flow/final.odb", "build/flow/tag_matcher.spef"]
release = true

[[fault]]
name    = "clock_tree_late_leaf"
build   = "make case_clock_tree_late_leaf SCRATCH=yes THREADS=3"
command = "make check_clock_tree THREADS=3 -o build/flow/final.odb -o build/flow/tag_matcher.spef"
says    = "FAIL clock_tree: skew"
needs   = ["build/flow/final.odb", "build/flow/tag_matcher.spef"]
release = true

[[fault]]
name    = "hold_area_margin"
build   = "make case_hold_area_margin SCRATCH=yes THREADS=3"
command = "make check_hold_area THREADS=3 -o build/flow/final.odb -o build/flow/tag_matcher.spef"
says    = "FAIL hold_area"
needs   = ["build/flow/final.odb"]
release = true

[[fault]]
name    = "vt_share_swap"
build   = "make case_vt_share_swap SCRATCH=yes THREADS=3"
command = "make check_vt_share THREADS=3 -o build/flow/final.odb -o build/flow/tag_matcher.spef"
says    = "FAIL vt_share: SLVT"
needs   = ["build/flow/final.odb"]
release = true

[[fault]]
name    = "routing_layers_m8"
build   = "make case_routing_layers_m8 SCRATCH=yes THREADS=3"
command = "make check_routing_layers THREADS=3 -o build/flow/final.odb -o build/flow/tag_matcher.spef"
says    = "FAIL routing_layers: 1 faults, first: signal net"
needs   = ["build/flow/final.odb"]
release = true

[[fault]]
name    = "scan_shift_skip"
build   = "make case_scan_shift_skip SCRATCH=yes"
command = "make check_scan_shift THREADS=3 -o build/flow/tag_matcher.v"
says    = "FAIL scan_shift: chains hold"
needs   = ["build/flow/tag_matcher.v"]
release = true

# Every view is taken as built, so that make rewrites none of them
[[fault]]
name    = "port_timing_arc"
build   = "make case_port_timing_arc SCRATCH=yes"
command = """make check_port_timing THREADS=3 -o build/handoff/tag_matcher.lef -o build/handoff/tag_matcher_pg.v \
  -o build/handoff/tag_matcher_max.spef -o build/handoff/tag_matcher_min.spef -o build/handoff/func.sdc \
  -o build/handoff/shift.sdc -o build/handoff/tag_matcher.gds -o build/handoff/tag_matcher.v \
  -o build/handoff/clock_arrival.rpt -o build/handoff/tag_matcher_func_ss.lib -o build/handoff/tag_matcher_func_ff.lib \
  -o build/handoff/tag_matcher_shift_ss.lib -o build/handoff/tag_matcher_shift_ff.lib"""
says    = "FAIL port_timing: 2 port checks differ by more than 2.0 ps"
needs   = ["build/handoff/tag_matcher.v", "build/handoff/tag_matcher_max.spef", "build/handoff/tag_matcher_min.spef"]
release = true
