# ============================================================================
# eco_pins.tcl
# Port pins moved clear of the clock port, and their nets routed again
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_top_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin placer may put a port on the track next to clk_core's wide M7
# pin. clk_core leaves it on the trunk rule's 0.16 um M6, whose access then
# shorts to the neighbour's (run top-34: scan_clk, one track away, after 64
# routing iterations). Each port pin on the same edge within the clearance
# moves outward to the first free track beyond it, and its net is routed
# again.
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

set clock_box [pin_box [$block findBTerm clk_core]]
set layer     [$clock_box getTechLayer]
set pitch     [$layer getPitchX]
set clearance [expr {round($::env(TOP_PIN_CLEARANCE) * $dbu)}]
set edge_y    [$clock_box yMax]

set taken {}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {[$box getTechLayer] eq $layer && [$box yMax] == $edge_y} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc track_free {taken centre pitch} {
  foreach other $taken {
    if {abs($other - $centre) < 2 * $pitch} {
      return 0
    }
  }
  return 1
}

set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
global_route -start_incremental
set clock_centre [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk_core"} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box  [pin_box $bterm]
  if {[$box getTechLayer] ne $layer || [$box yMax] != $edge_y} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {$centre - $clock_centre}]
  if {abs($offset) >= $clearance} continue
  set direction [expr {$offset >= 0 ? 1 : -1}]
  set target [expr {$clock_centre + $direction * $clearance}]
  set target [expr {$centre + $direction * int(ceil(abs($target - $centre) / double($pitch))) * $pitch}]
  while {![track_free $taken $target $pitch]} {
    incr target [expr {$direction * $pitch}]
  }
  set shift [expr {$target - $centre}]
  set xmin [$box xMin]
  set ymin [$box yMin]
  set xmax [$box xMax]
  set ymax [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {$xmin + $shift}] $ymin [expr {$xmax + $shift}] $ymax
  lappend taken $target
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # Reconnection marks the net for the incremental global route.
  $bterm disconnect
  $bterm connect $net
  utl::info FLW 360 [format "%s moved %.3f um, %.3f um from clk_core" [$bterm getName] \
    [expr {double($shift) / $dbu}] [expr {double(abs($target - $clock_centre)) / $dbu}]]
  incr moved
}

if {$moved} {
  eco_route $::env(STAGE_REPORTS)/5_9_eco_pins_drc.rpt
} else {
  global_route -end_incremental
}
utl::info FLW 361 "$moved port pins moved clear of clk_core"
save_stage $::env(STAGE_OUTPUT)
