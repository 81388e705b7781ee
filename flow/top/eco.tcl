# ============================================================================
# eco.tcl
# Timing ECO on the routed top, one mode a session
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/shift_links.tcl
set ::clock_tree_built 1
set corners $::env(ECO_CORNERS)
open_top_corners $::env(STAGE_INPUT) $::env(ECO_SDC) $corners
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set clocks [lmap clock [all_clocks] {get_name $clock}]

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)]_in.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corner_slacks $clocks $reports/${stage}_before.rpt

# ---------------------------------------------------------------- edits
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Function hold comes with one corner a session, because with both loaded a
# divided clock takes the slow latency up to its gate at the fast corner
# too. The slow corner's session repairs hold and then setup, which it sees
# together. Shift has no divided clocks and is repaired at both corners on
# its chain links.
if {[string match *shift* [file tail $::env(ECO_SDC)]]} {
  hold_chain_links_only
}
set worst 0.0
foreach repair $::env(ECO_REPAIR) {
  set slack [sta::worst_slack_cmd [dict get {hold min setup max} $repair]]
  utl::info FLW 320 [format "routed worst %s slack %.1f ps" $repair [expr {$slack * 1e12}]]
  set worst [expr {min($worst, $slack)}]
}

if {$worst < 0} {
  set before [cell_state $block]
  set top_layer $::env(TOP_MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  if {"hold" in $::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
      -max_utilization $::env(TOP_MAX_UTILIZATION)
  }
  if {"setup" in $::env(ECO_REPAIR)} {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_utilization $::env(TOP_MAX_UTILIZATION)
  }
  join_pair_fences $block
  detailed_placement -max_displacement 50

  # Only the nets on cells that were added, resized or moved lose their
  # wires.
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
  utl::info FLW 321 "$changed cells added, resized or moved"

  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 322 "the ECO left unrouted nets"
  }
}

save_stage $::env(STAGE_OUTPUT)
