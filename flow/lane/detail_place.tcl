# ============================================================================
# detail_place.tcl
# Legal placement and placed timing reports
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(STAGE_INPUT)

# ---------------------------------------------------------------- legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_slacks {clk_core clk_half clk_qtr} $reports/clock_slacks.rpt
report_design_area
save_stage $::env(STAGE_OUTPUT)

# ---------------------------------------------------------------- congestion
# A trial global route gives the congestion map. The database is already
# saved, so the trial routes are not kept.
set_routing_layers -signal M2-$::env(LANE_MAX_ROUTING_LAYER) -clock M4-$::env(LANE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(LANE_MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
