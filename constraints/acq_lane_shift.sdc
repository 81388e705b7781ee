# ============================================================================
# acq_lane_shift.sdc
# Lane constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- scan_clk
# In shift the top's root multiplexer sends scan_clk down the lane's clock
# pin, and every lane gate is open through its test enable.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# Test mode and scan enable are high throughout shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# As in function, the lane keeps 40% of the period across its boundary.
set shift_delay 6000
set inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -max $shift_delay $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max $shift_delay [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
