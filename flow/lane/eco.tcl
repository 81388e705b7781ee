# ============================================================================
# eco.tcl
# Timing ECO on the routed lane, one mode and corner a session
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set reports $::env(STAGE_REPORTS)
set name    $::env(ECO_NAME)
file mkdir $reports

# The parasitics were extracted in a session of their own, because
# extraction drops the router's patches from the database. They are read
# ahead of the SDC (see open_corners).
open_corners $::env(STAGE_INPUT) $::env(ECO_SDC) $::env(ECO_CORNERS) $::env(ECO_SPEF)
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
set repair_setup [expr {"setup" in $::env(ECO_REPAIR) && $setup_worst < 0}]
set repair_hold  [expr {"hold" in $::env(ECO_REPAIR) && $hold_worst < $::env(ECO_HOLD_MARGIN) * 1e-12}]
utl::info FLW 150 [format "%s: routed setup %.1f ps, hold %.1f ps" $name \
  [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}]]

# ---------------------------------------------------------------- edits
if {$repair_setup || $repair_hold} {
  set before [eco_cell_state $block]
  set top_layer $::env(LANE_MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -repair_tns 100 -max_utilization $::env(LANE_MAX_UTILIZATION)
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_utilization $::env(LANE_MAX_UTILIZATION)
  }
  eco_legalize $block $before
  lassign [eco_release_wires $block $before $::env(ECO_RELEASE)] changed touched released
  utl::info FLW 151 "$name: $changed cells added, resized or moved; $released nets of $touched cells routed again"
  eco_route $reports/${name}_drc.rpt
  save_stage $::env(STAGE_OUTPUT)
} else {
  eco_pass_on $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
}
