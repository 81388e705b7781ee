# ============================================================================
# congestion.tcl
# Trial global route of the placed top
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_top_stage $::env(STAGE_INPUT)

# The guides are thrown away. The report and the picture show where the
# placement leaves the routing short of tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.5 \
  -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  $::env(STAGE_OUTPUT)
