# ============================================================================
# resize.tcl
# Port buffers, electrical repair and setup repair
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(STAGE_INPUT)
estimate_parasitics -placement

# ---------------------------------------------------------------- port buffers
# buffer_ports passes over inputs under case analysis, so test_mode and
# scan_en get their buffers by name, and over outputs held constant in
# function, so the scan outputs, which the scan-enable AND drives, do too.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
foreach port {test_mode scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name [string map {[ _ ] {}} $port]_buffer \
    -net_name [string map {[ _ ] {}} $port]_buffered
}

# ---------------------------------------------------------------- repair
# repair_design passes over nets held constant, so the test controls are
# freed while it runs to give scan_en and test_mode their buffer trees.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Setup is repaired to a margin that the clock tree's skew will take up.
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(LANE_MAX_UTILIZATION)

report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUTPUT)
