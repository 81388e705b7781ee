# ============================================================================
# acq_top_func.sdc
# Top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ---------------------------------------------------------------- clk_half and clk_qtr
# The top's dividers are clock gates on the root, like the lane's. clk_half
# rises at the clk_core edges that begin phases 0 and 2 and clk_qtr at phase
# 0, each with a 500 ps high phase. -combinational keeps the latency trace off
# the path through the gate's enable register.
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
# test_mode low makes the root multiplexer pass clk_core alone.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The hub's channelizer, decoder and controllers are taken to drive each
# port with a BUFx4 and to load each output with 10 fF of wire and register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ingress
set ingress [get_ports {ing_valid ing_data* ing_carrier* ing_time*}]
set_input_delay {*}[at_mean_arrival clk_qtr] -max 1800 $ingress
set_input_delay {*}[at_mean_arrival clk_qtr] -min 0 $ingress

# ---------------------------------------------------------------- descriptors
# desc_ready goes back to the same hub register bank and keeps the
# descriptors' 900 ps.
set descriptors [get_ports {desc_valid desc_data*}]
set_input_delay {*}[at_mean_arrival clk_half] -max 900 $descriptors
set_input_delay {*}[at_mean_arrival clk_half] -min 0 $descriptors
set_output_delay {*}[at_mean_arrival clk_half] -max 900 [get_ports desc_ready]
set_output_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports desc_ready]

# ---------------------------------------------------------------- registers
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid
                                s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid
                                s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_input_delay {*}[at_mean_arrival clk_half] -max 1000 $register_inputs
set_input_delay {*}[at_mean_arrival clk_half] -min 0 $register_inputs
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                                 s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}[at_mean_arrival clk_half] -max 1000 $register_outputs
set_output_delay {*}[at_mean_arrival clk_half] -min 0 $register_outputs

# ---------------------------------------------------------------- symbols
# sym_ready comes from the decoder's register bank and keeps the symbols'
# 800 ps.
set symbols [get_ports {sym_valid sym_data* sym_keep* sym_tag* sym_index* sym_last}]
set_output_delay {*}[at_mean_arrival clk_half] -max 800 $symbols
set_output_delay {*}[at_mean_arrival clk_half] -min 0 $symbols
set_input_delay {*}[at_mean_arrival clk_half] -max 800 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports sym_ready]

# ---------------------------------------------------------------- clock control and resets
# The phase strobe and the resets come from the hub's clock and reset
# controllers, which are registered. Each takes half of its own clock's
# period outside the block.
set core_controls [get_ports {div_sync rst_core_n}]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 $core_controls
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_controls
set_input_delay {*}[at_mean_arrival clk_half] -max 1000 [get_ports rst_half_n]
set_input_delay {*}[at_mean_arrival clk_half] -min 0 [get_ports rst_half_n]
# The descriptor queue, the symbol arbiter and the status queue sample
# rst_qtr_n on clk_half as well, at the clk_half edge in the middle of a
# clk_qtr period, so its budget is half of the clk_half period rather than
# half of its own.
set_input_delay {*}[at_mean_arrival clk_qtr] -max 1000 [get_ports rst_qtr_n]
set_input_delay {*}[at_mean_arrival clk_qtr] -min 0 [get_ports rst_qtr_n]

# ---------------------------------------------------------------- test
# The scan ports keep a bounded path in function too, with half a clk_core
# period outside. scan_clk reaches only the root multiplexer, which case
# analysis closes, so it needs no delay here.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 500 $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_out*]
