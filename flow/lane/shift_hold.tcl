# ============================================================================
# shift_hold.tcl
# Hold repair on the scan shift paths
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_INPUT) $::env(FLOW_SHIFT_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports
estimate_parasitics -placement

# ---------------------------------------------------------------- hold repair
# Shift times every register on one clock through the same gates and trees
# as function, so its hold repair covers the functional paths and the chain
# links from each QN to the next SI alike.
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) \
  -max_utilization $::env(LANE_MAX_UTILIZATION)

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slacks {scan_clk} $reports/shift_slacks.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_hold_paths.rpt

save_stage $::env(STAGE_OUTPUT)
