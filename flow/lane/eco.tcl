# ============================================================================
# eco.tcl
# Timing ECO on the routed lane
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_in.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_corner_slacks {clk_core clk_half clk_qtr} $reports/eco_slacks_before.rpt

# ---------------------------------------------------------------- edits
# Cells keep their places unless repair adds or resizes them, and only the
# nets on changed cells lose their wires.
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Only setup is repaired here. Hold was closed in shift, whose clock has no
# divided copies, and this two-corner session would see the divided clocks
# late at the fast corner.
set setup_worst [sta::worst_slack_cmd max]
utl::info FLW 150 [format "routed worst setup slack %.1f ps" [expr {$setup_worst * 1e12}]]

if {$setup_worst < 0} {
  set before [cell_state $block]
  set top_layer $::env(LANE_MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -max_utilization $::env(LANE_MAX_UTILIZATION)
  detailed_placement

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    incr changed
  }
  utl::info FLW 151 "$changed cells added, resized or moved"

  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 152 "the ECO left unrouted nets"
  }
}

save_stage $::env(STAGE_OUTPUT)
