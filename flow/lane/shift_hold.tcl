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
# The chain links run from each flop's QN to the next one's SI and are timed
# only in shift, so their hold is repaired in a session of their own. The
# buffers go on the SI branches and leave the functional paths alone.
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) \
  -max_utilization $::env(LANE_MAX_UTILIZATION)

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slacks {scan_clk} $reports/shift_slacks.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/shift_hold_paths.rpt

save_stage $::env(STAGE_OUTPUT)
