# ============================================================================
# congestion.tcl
# Trial global route of the placed top
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_top_stage $::env(STAGE_INPUT)

# The guides are thrown away. Five rounds of rip-up show where the placement
# leaves the routing short of tracks, and more only add run time.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment $::env(TOP_GRT_LOWER_LAYERS) $::env(TOP_GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(TOP_GRT_UPPER_LAYERS) $::env(TOP_GRT_UPPER_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(STAGE_OUTPUT)
