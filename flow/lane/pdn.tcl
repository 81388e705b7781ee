# ============================================================================
# pdn.tcl
# Lane power grid, M1 and M2 rails with M5 straps
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
open_stage $::env(STAGE_INPUT)

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- grid
# The M5 straps are the lane's supply pins, which the top's M6 straps cross.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -spacing $::env(LANE_STRAP_SPACING) \
  -pitch $::env(LANE_STRAP_PITCH) -offset $::env(LANE_STRAP_OFFSET)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

save_stage $::env(STAGE_OUTPUT)
