# ============================================================================
# eco.tcl
# Timing ECO on the routed lane, one mode a session
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl
set ::clock_tree_built 1
set reports $::env(STAGE_REPORTS)
set name    $::env(ECO_NAME)
file mkdir $reports

# Function-mode hold is judged with the fast corner alone, because with the
# slow corner loaded too a divided clock takes the slow latency at the fast
# corner.
open_corners $::env(STAGE_INPUT) $::env(ECO_SDC) $::env(ECO_CORNERS)
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
foreach corner $::env(ECO_CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
set repair_setup [expr {"setup" in $::env(ECO_REPAIR) && $setup_worst < 0}]
set repair_hold  [expr {"hold" in $::env(ECO_REPAIR) && $hold_worst < 0}]
utl::info FLW 150 [format "%s: routed setup %.1f ps, hold %.1f ps" $name \
  [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}]]

# ---------------------------------------------------------------- edits
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc unchanged {state inst} {
  set name [$inst getName]
  return [expr {[dict exists $state $name] &&
                [dict get $state $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

if {$repair_setup || $repair_hold} {
  set before [cell_state $block]
  set top_layer $::env(LANE_MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -repair_tns 100 -max_utilization $::env(LANE_MAX_UTILIZATION)
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $::env(LANE_ECO_HOLD_MARGIN) \
      -max_utilization $::env(LANE_MAX_UTILIZATION)
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach inst [$block getInsts] {
    if {[unchanged $before $inst]} continue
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
  utl::info FLW 151 "$name: $changed cells added, resized or moved"

  global_route -end_incremental
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 152 "$name left unrouted nets"
  }
}

# A database with no edit is passed on as it was read.
if {$repair_setup || $repair_hold} {
  save_stage $::env(STAGE_OUTPUT)
} else {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file mtime $::env(STAGE_OUTPUT) [clock seconds]
}
