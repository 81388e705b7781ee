# ============================================================================
# global_route.tcl
# Top global route, the clock spine ahead of the signal nets
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set ::clock_tree_built 1
open_top_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------- global route
# Over the SRAMs M6 is the only horizontal layer, and the grid's M6 straps
# leave two or three tracks in a gcell row that they cover. The write bus
# runs there at its pins' heights, so the upper layers keep a smaller
# adjustment than the lower ones, whose tracks pin access needs.
set top_layer $::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_GRT_LOWER_LAYERS) $::env(TOP_GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(TOP_GRT_UPPER_LAYERS) $::env(TOP_GRT_UPPER_ADJUSTMENT)

# The tree builder gives its own root nets double spacing. While overflow
# remains, the router takes that rule off one net at a time and routes again
# for each, as it did in the lane, so only the trunk's rule stays.
set released 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 320 "$released tree nets taken off the builder's spacing rule"

# A repaired database comes with the guides of its own incremental route,
# which this stage routes again from the start. After the routed ECO
# sessions it also keeps the wires of the nets that they left alone: those
# are destroyed too, so that the whole top is detailed-routed on the new
# guides.
set cleared 0
set unwired 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr cleared
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 325 "$cleared guides of an earlier global route cleared, $unwired nets' wires destroyed"
pin_access

# ---------------------------------------------------------------- clock spine first
# The clock nets that drive the tree's own cells (the trunk, the H-tree,
# the column taps and the builder's upper levels) are routed alone, before
# the signal nets. Routed with them, the rounds of rip-up bent these nets around
# the strip's M6 congestion: in run top-16 the lane pins came at 393 to
# 449 ps at SS on the global route, against 278 to 283 ps with the spine
# routed alone. The other nets are set aside as special nets, which the
# router skips.
# The leaves go with the spine. Routed with the signal nets, some were bent
# to several times their length (run top-19: 260 um for 43 um of pins),
# which broke the clock slew limit and the port skew of their registers.
set spine [clock_spine_nets $block]
set leaves [clock_leaf_nets $block $spine]
set spine_set [dict create]
foreach net [concat $spine $leaves] {
  dict set spine_set $net 1
}
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $spine_set $net]} continue
  $net setSpecial
  lappend aside $net
}
# The leaves are held to TOP_LEAF_MIN_LAYER and up, since the router gives
# leaf clock nets the signal layers. On M2 and M3 their wires' resistance
# took 214 clock pins of run top-24 over the 60 ps slew limit at TT
# (design review row 63).
set_routing_layers -signal $::env(TOP_LEAF_MIN_LAYER)-$top_layer -clock $::env(TOP_CLOCK_LAYERS)
global_route -allow_congestion -congestion_iterations 30
set_routing_layers -signal M2-$top_layer -clock $::env(TOP_CLOCK_LAYERS)
foreach net $aside {
  $net clearSpecial
}
set spine_guides {}
foreach net [concat $spine $leaves] {
  foreach guide [$net getGuides] {
    lappend spine_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isConnectedToTerm]]
  }
}
utl::info FLW 323 "[llength $spine] clock spine nets and [llength $leaves] leaves routed alone, [llength $spine_guides] guides"

# ---------------------------------------------------------------- signal nets
# The spine is set aside in turn, and a strip of obstruction along its
# route on the clock layers keeps part of each gcell's tracks for it, three
# times as much for a net on the trunk's wide rule. The router's region
# adjustments do not serve here: over these gcells they wrapped the
# layers' capacity around (M6 read twice its tracks).
lassign [split $::env(TOP_CLOCK_LAYERS) -] low_layer high_layer
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
# A leaf keeps two tracks of each gcell that it takes from M3 up. M2 is
# left free, since a strip of obstruction there would cover cells' pins.
set leaf_set [dict create]
foreach net $leaves {
  dict set leaf_set $net 1
}
set reserves [dict create]
foreach entry $spine_guides {
  lassign $entry net layer via_layer box
  set level [$layer getRoutingLevel]
  set reserve $::env(TOP_SPINE_RESERVE)
  if {[dict exists $leaf_set $net]} {
    if {$level < 3} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set across [expr {[$box yMax] - [$box yMin]}]
    } else {
      set across [expr {[$box xMax] - [$box xMin]}]
    }
    set reserve [expr {min($reserve, 2.0 * [$layer getPitch] / max($across, 1))}]
  } elseif {$level < $low_level || $level > $high_level} {
    continue
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    set reserve [expr {3 * $reserve}]
  }
  set key [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $reserves $key]} {
    set reserve [expr {min(0.6, $reserve + [dict get $reserves $key])}]
  }
  dict set reserves $key $reserve
}
set keep_outs {}
dict for {key reserve} $reserves {
  lassign $key layer x_min y_min x_max y_max
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set half [expr {round($reserve * ($y_max - $y_min) / 2.0)}]
    set middle [expr {($y_min + $y_max) / 2}]
    set y_min [expr {$middle - $half}]
    set y_max [expr {$middle + $half}]
  } else {
    set half [expr {round($reserve * ($x_max - $x_min) / 2.0)}]
    set middle [expr {($x_min + $x_max) / 2}]
    set x_min [expr {$middle - $half}]
    set x_max [expr {$middle + $half}]
  }
  lappend keep_outs [odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max]
}
utl::info FLW 324 "[llength $keep_outs] gcells keep tracks for the clock nets"
foreach net [concat $spine $leaves] {
  $net setSpecial
}
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose -allow_congestion \
  -congestion_iterations 30

# The spine gets its own routes back for the detailed router.
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
foreach net [concat $spine $leaves] {
  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
foreach entry $spine_guides {
  lassign $entry net layer via_layer box connected
  set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
  $guide setIsConnectedToTerm $connected
}

# ---------------------------------------------------------------- repair in a later session
# Repair in this session re-ran the incremental global router for every
# repeater that it added, and had not finished after more than an hour on
# one thread (run top-15). The repair stage that follows reads every net's
# route back from the database, the spine's included.
check_placement -verbose
report_design_area

save_stage $::env(STAGE_OUTPUT)
