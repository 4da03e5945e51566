# Sign-off limits of the message tag matcher, from its specification
kind  = "block"
kit   = "asap7"
cells = 104000                       # twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                      # static drop per rail

# Clock, by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941               # 1.0625 GHz receive datapath clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz on the same pin
uncertainty_ns = [0.008, 0.030]

# Arrival interface, west edge
[[timing.port]]
name       = ["arr_*"]
modes      = ["func"]
input_ns   = [0.0, 0.612]
output_ns  = [0.0, 0.612]

# Post interface, north edge, and result interface, east edge
[[timing.port]]
name       = ["post_*", "res_*"]
modes      = ["func"]
input_ns   = [0.0, 0.424]
output_ns  = [0.0, 0.424]

[[timing.port]]
name       = ["arr_*"]
modes      = ["shift"]
input_pct  = [0, 65]
output_pct = [0, 65]

# Every other port, and drivers and loads
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for static IR drop, all macros active
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_arrival_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_post_cycles_per_op"
max    = 2.0

[[goal]]
figure = "bench_head_match_latency"
max    = 9

# Outline fixed at RTL freeze: 281.88 x 187.92 um, 3:2, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 52970
max    = 52972
