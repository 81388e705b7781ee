# ============================================================================
# grt_hold.tcl
# Hold repair on the global routes, in one mode
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/shift_links.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set reports $::env(STAGE_REPORTS)
file mkdir $reports

pass_on_without_grt_repair

# The hold stages after the tree repair on the placement estimate. Routed,
# run top-22 then missed function hold at FF on 19 endpoints (-11.5 ps),
# and each edit after the detailed route costs a routed ECO session. This
# stage repairs hold on the global routes' parasitics ahead of the detailed
# route, one mode a session as the hold stages do: function hold at the
# fast corner alone, since with the slow corner loaded a divided clock
# takes the slow latency up to its gate at the fast corner too; shift hold
# at both corners, on the chain links only.
set corners $::env(HOLD_CORNERS)
open_top_corners $::env(STAGE_INPUT) $::env(HOLD_SDC) $corners
set block [ord::get_db_block]
set mode [file rootname [lindex [split [file tail $::env(HOLD_SDC)] _] end]]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set top_layer $::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_GRT_LOWER_LAYERS) $::env(TOP_GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(TOP_GRT_UPPER_LAYERS) $::env(TOP_GRT_UPPER_ADJUSTMENT)
if {$mode eq "shift"} {
  hold_chain_links_only $::env(TOP_SHIFT_HOLD_PORTS)
}

# The trunk's nets keep their global routes, since assign_trunk_wire_delays
# estimates every net from placement (design review row 53).
estimate_parasitics -global_routing
report_corner_slacks $clocks $reports/grt_${mode}_before.rpt
set slack [sta::worst_slack_cmd min]
utl::info FLW 335 [format "global route, %s: worst hold slack %.1f ps" $mode [expr {$slack * 1e12}]]

if {$slack < $::env(TOP_HOLD_MARGIN) * 1e-12} {
  set before [eco_cell_state $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) \
    -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -max_utilization $::env(TOP_MAX_UTILIZATION)
  eco_legalize $block $before {50 50}
  # Bounded as in the repair stage; the route stage's own global route
  # routes the whole database again.
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(TOP_ECO_GRT_ITERATIONS)
  estimate_parasitics -global_routing
}

report_corner_slacks $clocks $reports/grt_${mode}.rpt
utl::info FLW 336 [format "after repair, %s: worst hold slack %.1f ps" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_${mode}_hold_paths.rpt
report_design_area

save_stage $::env(STAGE_OUTPUT)
