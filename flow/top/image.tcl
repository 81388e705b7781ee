# ============================================================================
# image.tcl
# Pictures of the placed top and its congestion
# ============================================================================

read_db $::env(STAGE_INPUT)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Module view" visible true

# A micron a pixel keeps the pictures small.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -resolution 1.0 -area $area $::env(STAGE_OUTPUT)/place.png

gui::set_display_controls "Misc/Module view" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution 1.0 -area $area $::env(STAGE_OUTPUT)/congestion.png
