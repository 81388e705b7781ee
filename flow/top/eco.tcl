# ============================================================================
# eco.tcl
# Timing ECO on the routed top, one mode a session
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/shift_links.tcl
source $::env(FLOW_COMMON)/eco.tcl
lassign [open_eco_session] block clocks reports stage

# Function hold comes with one corner a session, because with both loaded a
# divided clock takes the slow latency up to its gate at the fast corner
# too. The slow corner's session repairs slew, setup and then hold, which it
# sees together. Shift has no divided clocks and is repaired at both corners
# on its chain links and the paths from the named input ports.
if {[string match *shift* [file tail $::env(ECO_SDC)]]} {
  hold_chain_links_only $::env(TOP_SHIFT_HOLD_PORTS)
}
set worst 0.0
set slew_misses 0
foreach repair $::env(ECO_REPAIR) {
  if {$repair eq "slew"} {
    set slew_misses [sta::max_slew_violation_count]
    utl::info FLW 322 "routed slew misses $slew_misses"
    continue
  }
  set slack [sta::worst_slack_cmd [dict get {hold min setup max} $repair]]
  utl::info FLW 320 [format "routed worst %s slack %.1f ps" $repair [expr {$slack * 1e12}]]
  set worst [expr {min($worst, $slack)}]
}

# global_route -start_incremental takes the guides that the database keeps;
# the edits' nets get new guides at -end_incremental.
set top_layer $::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(TOP_CLOCK_LAYERS)
set before [eco_cell_state $block]
global_route -start_incremental
set edited [expr {$worst < 0 || $slew_misses > 0}]
if {$edited} {
  if {"slew" in $::env(ECO_REPAIR)} {
    repair_design
  }
  if {"setup" in $::env(ECO_REPAIR)} {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_utilization $::env(TOP_MAX_UTILIZATION)
  }
  if {"hold" in $::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) \
      -max_utilization $::env(TOP_MAX_UTILIZATION)
  }
  eco_legalize $block $before
  report_corner_slacks $clocks $reports/${stage}_after.rpt
}

# Each session ends at the incremental global route of its edits: their
# nets lose their wires, and the next session's parasitics have none for
# them. The edited top is then routed globally from the start and
# detailed-routed whole (5_6_eco_grt.odb, 5_7_eco_route.odb), since the
# bounded incremental rounds bend guides round the congestion that they
# leave (run top-25, design review row 65).
if {$edited} {
  lassign [eco_release_wires $block $before $::env(TOP_ECO_RELEASE)] changed touched released
  utl::info FLW 321 "$changed cells added, resized or moved; $released nets of $touched cells lose their wires"
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(TOP_ECO_GRT_ITERATIONS)
  save_stage $::env(STAGE_OUTPUT)
} else {
  eco_pass_on $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
}
