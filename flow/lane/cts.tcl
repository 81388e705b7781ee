# ============================================================================
# cts.tcl
# Lane clock trees, post-tree repair and legalization
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_LANE)/clock_balance.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- clock gates
# Synthesis gives every gate the x1 drive, which is slow into a tree at SS.
size_clock_gates $block $::env(LANE_BRANCH_GATE) $::env(LANE_CLOCK_GATE)

# ---------------------------------------------------------------- clock trees
# The platform's clock wire estimate is 51 ohm/um. The trunks are routed on
# M4 and M5, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(LANE_MAX_ROUTING_LAYER) -clock M4-$::env(LANE_MAX_ROUTING_LAYER)
estimate_parasitics -placement

# LVT buffers keep the trees short, so the OCV share of the skew stays small.
# The builder's own latency balancing delays every branch gate to its
# slowest register, so it is left out and the branches are balanced below.
clock_tree_synthesis \
  -root_buf $::env(LANE_CTS_ROOT_BUFFER) \
  -buf_list $::env(LANE_CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(LANE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(LANE_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -no_insertion_delay

# ---------------------------------------------------------------- balance
# The root gate drives only the three branch gates and a few registers of
# the clock control, so the buffers that the builder puts on that net add
# delay to every branch and are taken out.
set root_net [[[$block findInst u_clocks/u_root_gate/u_icg] findITerm GCLK] getNet]
set removed [remove_tree_buffers $root_net]
utl::info FLW 163 "$removed buffers taken off the root net"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $reports/cts_clocks_built.rpt
lassign [tap_clock_gates $block $::env(LANE_TAP_TOLERANCE) $::env(LANE_DELAY_BUFFER)] moved padded
utl::info FLW 160 "$moved clock gates moved up their branch trees, $padded delay buffers behind them"
estimate_parasitics -placement

# The three branches and the registers on the root itself are delayed to
# the latest branch, so that clk_core and the divided clocks share one
# latency.
set branches {}
foreach gate {u_search_gate u_half_gate u_qtr_gate} {
  set output [[[$block findInst u_clocks/$gate/u_icg] findITerm GCLK] getNet]
  dict set branches $gate [all_tree_registers $output]
}
set target 0.0
dict for {gate registers} $branches {
  set target [expr {max($target, [mean_arrival $registers])}]
}
dict for {gate registers} $branches {
  set added [delay_clock_pins [list u_clocks/$gate/u_icg/CLK] $registers $target \
    $::env(LANE_DELAY_BUFFER) $gate]
  utl::info FLW 161 [format "%s: %d delay buffers, registers at %.1f ps for %.1f" \
    $gate $added [mean_arrival $registers] $target]
}

set root_groups {}
foreach pin [tree_registers $root_net] {
  set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
  dict lappend root_groups [$net getName] $pin
}
set index 0
dict for {net pins} $root_groups {
  set added [delay_clock_pins $pins $pins $target $::env(LANE_DELAY_BUFFER) root_$index]
  utl::info FLW 162 [format "root registers on %s: %d delay buffers" $net $added]
  incr index
}

# ---------------------------------------------------------------- leaves
# The branches agree in their means, but the leaves inside each still spread
# by the gates and tree depths above them. Every leaf is delayed to the
# latest, lockup latches on the leaf of the flop that they follow.
# The chains, stitched before the tree, are put in leaf order before the
# lockup latches take their leaves.
lassign [reorder_scan_chains $block] runs flops before after
utl::info FLW 167 "$runs chain runs of $flops flops put in leaf order, leaf changes along the chains $before -> $after"
set hung [hang_lockup_latches $block]
estimate_parasitics -placement
set added [balance_leaves $block $::env(LANE_DELAY_BUFFER) $::env(LANE_LEAF_TOLERANCE) $::env(LANE_LEAF_CHAIN) \
  $::env(LANE_LEAF_STEP)]
utl::info FLW 166 "$hung lockup latches on their flops' leaves, $added leaf delay buffers"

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
# Hold is repaired in the shift stage that follows. With both corners in one
# session, a divided clock takes the slow latency up to its gate at the fast
# corner too, which hides hold misses on paths that leave clk_half and
# clk_qtr. Shift has no divided clocks, and its clock reaches every register
# through the same gates and trees.
repair_timing -setup -setup_margin $::env(LANE_CTS_SETUP_MARGIN) -repair_tns 100 \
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
