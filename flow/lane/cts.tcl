# ============================================================================
# cts.tcl
# Lane clock trees, post-tree repair and legalization
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
open_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# ---------------------------------------------------------------- clock trees
# The platform's clock wire estimate is 51 ohm/um. The trunks are routed on
# M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(LANE_MAX_ROUTING_LAYER) -clock M4-$::env(LANE_MAX_ROUTING_LAYER)
estimate_parasitics -placement

# LVT buffers keep the trees short, so the OCV share of the skew stays small.
clock_tree_synthesis \
  -root_buf $::env(LANE_CTS_ROOT_BUFFER) \
  -buf_list $::env(LANE_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(LANE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(LANE_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -no_insertion_delay

# ---------------------------------------------------------------- port budgets
# The port delays count from the mean register arrival, which exists only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_clock_trees $reports/cts_clocks.rpt

# ---------------------------------------------------------------- timing repair
repair_timing -setup -setup_margin $::env(LANE_CTS_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(LANE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) \
  -max_utilization $::env(LANE_MAX_UTILIZATION)

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slacks {clk_core clk_half clk_qtr} $reports/cts_slacks.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area

save_stage $::env(STAGE_OUTPUT)
