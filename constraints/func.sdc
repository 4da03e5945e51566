# ==============================================================================
# func.sdc : functional mode constraints of the tag matcher
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is timed in shift.sdc. The system holds scan_en low whenever the
# block is used functionally, so the scan multiplexers and forced clock-gate
# enables are cut here.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Arrival interface, west edge
# ------------------------------------------------------------------------------
set arrival_inputs  [get_ports {arr_valid arr_data[*]}]
set arrival_outputs [get_ports arr_ready]

set_input_delay  {*}$outside -max 612 $arrival_inputs
set_input_delay  {*}$outside -min 0   $arrival_inputs
set_output_delay {*}$outside -max 612 $arrival_outputs
set_output_delay {*}$outside -min 0   $arrival_outputs

# ------------------------------------------------------------------------------
# Post interface, north edge
# ------------------------------------------------------------------------------
set post_inputs  [get_ports {post_valid post_data[*]}]
set post_outputs [get_ports post_ready]

set_input_delay  {*}$outside -max 424 $post_inputs
set_input_delay  {*}$outside -min 0   $post_inputs
set_output_delay {*}$outside -max 424 $post_outputs
set_output_delay {*}$outside -min 0   $post_outputs

# ------------------------------------------------------------------------------
# Result interface, east edge
# ------------------------------------------------------------------------------
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$outside -max 424 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 424 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# ------------------------------------------------------------------------------
# Reset and scan, south edge
# ------------------------------------------------------------------------------
set south_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 424 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 424 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs
