# ============================================================================
# acq_lane_func.sdc
# Lane constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ---------------------------------------------------------------- clk_half and clk_qtr
# The dividers are clock gates on the root, so each divided clock passes one
# clk_core pulse in two or four and keeps its 500 ps high phase. The half gate
# opens in phases 1 and 3 and the qtr gate in phase 3, so clk_half rises at
# the clk_core edges that begin phases 0 and 2, and clk_qtr at phase 0.
# -combinational keeps the latency trace off the path through the gate's
# enable register.
set half_gate_output [get_pins u_clocks/u_half_gate/u_icg/GCLK]
create_generated_clock -name clk_half -combinational \
  -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} $half_gate_output
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold  10 [get_clocks clk_half]

set qtr_gate_output [get_pins u_clocks/u_qtr_gate/u_icg/GCLK]
create_generated_clock -name clk_qtr -combinational \
  -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} $qtr_gate_output
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold  10  [get_clocks clk_qtr]

# ---------------------------------------------------------------- mode
# Test mode and scan enable are low in function.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------- drivers and loads
# A lane pin is driven and loaded by the top's repeaters and boundary
# registers, taken as a BUFx4 and 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# Every lane port is registered on both sides, and each boundary path must
# close in one clk_core period whatever its clocks. The lane keeps 400 ps of
# that period and the top 600 ps, since the top's side carries the route
# from the strip and the skew between the two trees. A port on a divided
# clock is timed against that clock, so its delay is its own period less the
# lane's 400 ps.
set lane_share 400
set core_delay [expr {1000 - $lane_share}]
set half_delay [expr {2000 - $lane_share}]
set qtr_delay  [expr {4000 - $lane_share}]

# clock control and resets
set core_inputs [get_ports {div_sync rst_core_n}]
set_input_delay {*}[at_mean_arrival clk_core] -max $core_delay $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs

# clk_run enables the root gate, which the clock reaches at the pin edge,
# about 300 ps before the registers at the slow corner. Counted from the
# mean register arrival, the top's 600 ps would end after the gate's own
# setup time. Its budget counts from the clk_core pin instead: the top's
# run-enable register, clocked with the lanes' registers, reaches the pin
# inside that 600 ps, and the lane keeps its 400 ps from the gate's clock.
set_input_delay -clock clk_core -max $core_delay [get_ports clk_run]
set_input_delay -clock clk_core -min 0 [get_ports clk_run]

set_input_delay {*}[at_mean_arrival clk_half] -max $half_delay [get_ports rst_half_n]
set_input_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports rst_half_n]

set_input_delay {*}[at_mean_arrival clk_qtr] -max $qtr_delay [get_ports rst_qtr_n]
set_input_delay {*}[at_mean_arrival clk_qtr] -min 0 [get_ports rst_qtr_n]

# slot read
set_input_delay {*}[at_mean_arrival clk_qtr] -max $qtr_delay [get_ports rd_data*]
set_input_delay {*}[at_mean_arrival clk_qtr] -min 0 [get_ports rd_data*]
set read_request [get_ports {rd_enable rd_slot rd_address*}]
set_output_delay {*}[at_mean_arrival clk_qtr] -max $qtr_delay $read_request
set_output_delay {*}[at_mean_arrival clk_qtr] -min 0 $read_request

# burst command
set_input_delay {*}[at_mean_arrival clk_half] -max $half_delay [get_ports cmd_*]
set_input_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports cmd_*]

# status
set_output_delay {*}[at_mean_arrival clk_half] -max $half_delay [get_ports sts_*]
set_output_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports sts_*]

# symbols
set_input_delay {*}[at_mean_arrival clk_half] -max $half_delay [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data* sym_keep* sym_index* sym_last sym_tag*}]
set_output_delay {*}[at_mean_arrival clk_half] -max $half_delay $symbol_outputs
set_output_delay {*}[at_mean_arrival clk_half] -min 0 $symbol_outputs

# test
# The chain links between lane and top are timed in function too, against
# clk_core, so that every scan port keeps a bounded path in both modes.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -max $core_delay $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $core_delay [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]
