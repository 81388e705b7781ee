# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------- placement
remove_buffers
global_placement -timing_driven -routability_driven \
  -density $::env(LANE_PLACE_DENSITY) \
  -pad_left $::env(LANE_PLACE_PAD) -pad_right $::env(LANE_PLACE_PAD)

# ---------------------------------------------------------------- scan chains
set chains [llength [get_ports scan_in*]]
set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups [stitch_scan_chains $block $chains $band_height $lockup_master]
utl::info FLW 130 "$chains scan chains stitched with $lockups lockup latches"

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUTPUT)
