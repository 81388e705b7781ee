# ============================================================================
# acq_top_shift.sdc
# Top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- scan_clk
# test_mode turns the root multiplexer to scan_clk, which then clocks every
# flop of the top and the lanes through open gates.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# Test mode and scan enable are high throughout shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- lane constants
# Every symbol transfer starts at a multiple of four, so the lane ties the two
# low bits of its sym_index output low and its timing view has no arc for
# them. The top takes them as the constants they are.
set_case_analysis 0 [get_pins {u_lane_*/sym_index[0] u_lane_*/sym_index[1]}]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
# The SRAM's Liberty is a typical view alone, so its delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- port budgets
# The tester takes half of the scan period outside the block. clk_core
# reaches only the root multiplexer, which case analysis closes.
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "clk_core"} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
