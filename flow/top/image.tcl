# ============================================================================
# image.tcl
# Picture of the placed top
# ============================================================================

read_db $::env(STAGE_INPUT)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Half a micron a pixel keeps the picture small.
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.5 \
  -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  $::env(STAGE_OUTPUT)
