# ============================================================================
# global_place.tcl
# Top global placement, pin order and scan chains
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_top_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------- pair channels

# The logic of each slot pair is fenced into the channel between its two
# SRAMs, where both pin edges open. Other cells stay out of the channels.
# Pair p holds slots 2p and 2p+1, and its cells carry its instance name.
set srams [sram_instances]
set halo [expr {round($::env(TOP_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set pairs [expr {[dict size $srams] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [[dict get $srams [expr {2 * $pair}]] getBBox]
  set east [[dict get $srams [expr {2 * $pair + 1}]] getBBox]
  set region [odb::dbRegion_create $block pair_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + $halo}] [$west yMin] \
    [expr {[$east xMin] - $halo}] [$west yMax]
  set group [odb::dbGroup_create $region pair_$pair]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_pair_$pair/*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 212 "pair $pair: $members cells fenced between [[dict get $srams [expr {2 * $pair}]] getName] and [[dict get $srams [expr {2 * $pair + 1}]] getName]"
}

# ---------------------------------------------------------------- placement

# A first pass without the pins lets the pin placer order each edge by the
# cells behind it. The edges and regions are those of the floorplan.
#
# The pair fences are the densest part of the strip, at about 47% of their
# rows before the tree and hold buffers. At a target density of 0.45 the
# placer diverged in them (GPL-0305). At 0.60 the centre columns, which hold
# the status queue, the registers, the descriptor queue and the scheduler,
# filled to that density while the end columns stayed half empty, and their
# global route overflowed 3,249 tracks on M4 and M6; 0.50 spreads them.
#
# Above the north lanes only the north ports' buffers belong. Left open, the
# rows there drew the descriptor queue and the register file next to their
# ports (514 cells in run top-14), where their gated trees end 85 um from
# their gates across a lane. A keep-out over everything north of the strip
# holds global placement in the strip; it is removed before the port buffers
# and legalization.
set lanes [lane_instances]
set north_boxes {}
dict for {index lane} $lanes {
  if {$index < [dict size $lanes] / 2} {
    set box [$lane getBBox]
    set h $::env(TOP_MACRO_HALO)
    lappend north_boxes [list [expr {[microns [$box xMin]] - $h}] [expr {[microns [$box yMin]] - $h}] \
      [expr {[microns [$box xMax]] + $h}] [expr {[microns [$box yMax]] + $h}]]
  }
}
set north_boxes [lsort -real -index 0 $north_boxes]
set core [$block getCoreArea]
set core_low [microns [$core xMin]]
set core_high [microns [$core xMax]]
set core_top [microns [$core yMax]]
set dbu [$block getDbUnitsPerMicron]
proc keepout_box {region dbu x1 y1 x2 y2} {
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set keepout NULL
if {$::env(TOP_NORTH_KEEPOUT)} {
  # The band over the lanes, and the gaps beside each lane up to the strip,
  # form an exclusive region without members. Placement blockages served
  # worse: the global placer counted their area into each pair fence as well
  # (fixed area of 1,090 um2 in a fence of 756 um2) and diverged (GPL-0305).
  set keepout [odb::dbRegion_create $block north_keepout]
  $keepout setRegionType EXCLUSIVE
  lassign [lindex $north_boxes 0] - lane_bottom - lane_top
  keepout_box $keepout $dbu $core_low $lane_top $core_high $core_top
  set gap_low $core_low
  foreach box $north_boxes {
    lassign $box low - high -
    if {$low > $gap_low} {
      keepout_box $keepout $dbu $gap_low $lane_bottom $low $lane_top
    }
    set gap_low $high
  }
  if {$core_high > $gap_low} {
    keepout_box $keepout $dbu $gap_low $lane_bottom $core_high $lane_top
  }
  # The placer diverges on a region without cells (GPL-0304), so one filler
  # cell holds it for the global placement and is removed with it.
  set anchor [odb::dbInst_create $block [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] north_keepout_anchor]
  [odb::dbGroup_create $keepout north_keepout] addInst $anchor
}

remove_buffers
global_placement -skip_io -density $::env(TOP_PLACE_DENSITY)
place_pins -hor_layers M4 -ver_layers M7

global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)
if {$keepout ne "NULL"} {
  # The keep-out holds the placer's density, but cells pulled by the north
  # ports still end over the north lanes, from where legalization would take
  # them into the band again. They go to the strip's top edge below their
  # place, and legalization spreads them there.
  set strip_edge [expr {round(($lane_bottom - 0.27) * $dbu)}]
  set low_edge [expr {round($lane_bottom * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    if {[$inst getName] eq "north_keepout_anchor"} continue
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] > $low_edge} {
      $inst setLocation $x [expr {$strip_edge - [[$inst getMaster] getHeight]}]
      incr moved
    }
  }
  utl::info FLW 213 "$moved cells moved from north of the strip to its edge"
  odb::dbInst_destroy [$block findInst north_keepout_anchor]
  odb::dbGroup_destroy [$block findGroup north_keepout]
  odb::dbRegion_destroy $keepout
}

# ---------------------------------------------------------------- scan chains

# Top chain i threads the four chains of lane i and then an eighth of the
# top's flops. The eighths are taken west to east, and the two of a lane
# column go to its north and south lanes, whose scan ports share the channel
# east of the column. The lane's chains share its clock root and are joined
# pin to pin. A lockup latch follows the last lane chain and each change of
# clock root among the top's flops.
proc add_lockup {block name data_net clock_net location} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set lanes [lane_instances]
set chains [dict size $lanes]
set lane_chains [llength [get_pins [[dict get $lanes 0] getName]/scan_in*]]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set columns [expr {$chains / 2}]
set band_height [expr {round($::env(TOP_SCAN_BAND) * [$block getDbUnitsPerMicron])}]

set top_orders [dict create]
for {set eighth 0} {$eighth < $chains} {incr eighth} {
  set first [expr {$eighth * $total / $chains}]
  set last [expr {($eighth + 1) * $total / $chains - 1}]
  set chain [expr {$eighth / 2 + ($eighth % 2) * $columns}]
  set insts [lmap entry [lrange $flops $first $last] {lindex $entry 0}]
  dict set top_orders $chain [chain_order $insts $band_height]
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [port_net $block scan_en]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set lane [dict get $lanes $chain]
  set lane_clock [[$lane findITerm clk_core] getNet]
  set net [port_net $block "scan_in\[$chain\]"]

  for {set part 0} {$part < $lane_chains} {incr part} {
    set scan_input [$lane findITerm "scan_in\[$part\]"]
    $scan_input disconnect
    $scan_input connect $net
    set scan_output [$lane findITerm "scan_out\[$part\]"]
    set net [$scan_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$lane getName]_scan_out_$part"]
      $scan_output connect $net
    }
  }

  set previous_root [$lane getName]
  set previous_clock $lane_clock
  set order [dict get $top_orders $chain]
  foreach entry $order {
    lassign $entry root band along inst
    if {$root ne $previous_root} {
      set net [add_lockup $block scan_lockup_${chain}_$lockups $net $previous_clock [$inst getLocation]]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # The chain ends on a top flop that may have no reset, so the port leaves
  # through an AND with scan_en, as the lane's outputs do, and stays at 0
  # outside shift.
  set last [lindex $order end 3]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $net
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  $scan_output disconnect
  $scan_output connect $net
  utl::info FLW 210 "scan chain $chain: lane [$lane getName] and [llength $order] top flops"
}
set removed [remove_idle_ties $block]
utl::info FLW 211 "$chains scan chains with $lockups lockup latches, $removed ties removed"

# ---------------------------------------------------------------- report

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUTPUT)
