# ============================================================================
# func_hold.tcl
# Function-mode hold repair at the fast corner
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
set ::clock_tree_built 1
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# The fast corner is loaded alone. With the slow corner beside it, a divided
# clock takes the slow latency up to its gate at the fast corner too, which
# hides misses on paths into clk_core and the ports.
open_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {FF}
estimate_parasitics -placement

# ---------------------------------------------------------------- hold repair
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) \
  -max_utilization $::env(LANE_MAX_UTILIZATION)

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slacks {clk_core clk_half clk_qtr} $reports/func_hold_slacks.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/func_hold_paths.rpt

save_stage $::env(STAGE_OUTPUT)
