# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------- pin band
# All 436 signal pins enter in the centre of the south edge, and with M2 and
# M4 as the only horizontal layers the nets that turn along the edge there
# crowd the first rows. A partial blockage caps the cell density of a band
# around the pin span for global placement alone; it is removed before
# legalization, which would otherwise read it as a hard blockage.
set band_density $::env(LANE_PIN_BAND_DENSITY)
set blockages_before [llength [$block getBlockages]]
if {$band_density < 100} {
  set centre [expr {$::env(LANE_WIDTH) / 2.0}]
  set half [expr {$::env(LANE_PIN_SPAN) / 2.0 + $::env(LANE_PIN_BAND_MARGIN)}]
  create_blockage -region [list [expr {$centre - $half}] 0 \
    [expr {$centre + $half}] $::env(LANE_PIN_BAND_HEIGHT)] -max_density $band_density
}

# ---------------------------------------------------------------- placement
remove_buffers
global_placement -timing_driven -routability_driven \
  -density $::env(LANE_PLACE_DENSITY) \
  -pad_left $::env(LANE_PLACE_PAD) -pad_right $::env(LANE_PLACE_PAD)
foreach blockage [lrange [$block getBlockages] $blockages_before end] {
  odb::dbBlockage_destroy $blockage
}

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
