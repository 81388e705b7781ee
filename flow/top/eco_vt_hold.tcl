# ============================================================================
# eco_vt_hold.tcl
# Hold guard after the threshold swaps, one mode and corner set a session
# ============================================================================
#
# A swap to LVT speeds every path through the cell, short ones too. The
# slow session cannot see hold at the fast corner, since function timing is
# read one corner a session, so each mode's hold corners get a session of
# their own here: a swapped cell on a path whose hold slack falls below the
# margin goes back to its RVT twin. Going back only slows paths, so it
# cannot make a hold miss; a setup miss that it brings back is reported.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
lassign [open_eco_session] block clocks reports stage
set wired_before [wired_nets $block]
set in [open $::env(ECO_SWAPS)]
set swapped [split [string trim [read $in]] "\n"]
close $in
set margin [expr {$::env(TOP_VT_HOLD_MARGIN) * 1e-12}]
set reverted {}
set kept {}
set started 0
foreach name $swapped {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 350 "swapped cell $name not found"
  }
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    lappend kept $name
    continue
  }
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} continue
    set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  if {$worst < $margin} {
    if {!$started} {
      set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
      global_route -start_incremental
      set started 1
    }
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]]
    lappend reverted $name
  } else {
    lappend kept $name
  }
}
utl::info FLW 351 "[llength $reverted] of [llength $swapped] swapped cells back to RVT for hold below [expr {$margin * 1e12}] ps"
foreach name $reverted {
  utl::info FLW 352 "back to RVT: $name"
}
if {[wired_nets $block] ne $wired_before} {
  utl::error FLW 353 "the hold guard destroyed wires"
}
set out [open $::env(ECO_SWAPS) w]
puts $out [join $kept "\n"]
close $out
report_corner_slacks $clocks $reports/${stage}_after.rpt
save_stage $::env(STAGE_OUTPUT)
