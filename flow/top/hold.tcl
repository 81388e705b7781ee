# ============================================================================
# hold.tcl
# Top hold repair in one mode
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/shift_links.tcl
set ::clock_tree_built 1
set corners $::env(HOLD_CORNERS)
open_top_corners $::env(STAGE_INPUT) $::env(HOLD_SDC) $corners
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set mode [file rootname [lindex [split [file tail $::env(HOLD_SDC)] _] end]]
set clocks [lmap clock [all_clocks] {get_name $clock}]
estimate_parasitics -placement
assign_trunk_wire_delays $block

# ---------------------------------------------------------------- chain links only
if {$mode eq "shift"} {
  hold_chain_links_only $::env(TOP_SHIFT_HOLD_PORTS)
}

# ---------------------------------------------------------------- hold repair
# Function hold comes with the fast corner alone. With the slow corner
# loaded too, a divided clock takes the slow latency up to its gate at the
# fast corner as well, which showed false misses of up to 128 ps on paths
# from clk_core into clk_half. This session does not see the slow corner's
# setup, which the global route stage repairs after it.
report_corner_slacks $clocks $reports/${mode}_slacks_before.rpt
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) \
  -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -max_utilization $::env(TOP_MAX_UTILIZATION)

detailed_placement -max_displacement 50
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slacks $clocks $reports/${mode}_slacks.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${mode}_hold_paths.rpt
report_design_area

save_stage $::env(STAGE_OUTPUT)
