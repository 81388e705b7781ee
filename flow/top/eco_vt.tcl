# ============================================================================
# eco_vt.tcl
# Setup ECO on the routed top by threshold swaps alone, with no new routing
# ============================================================================
#
# The kit's RVT and LVT cells of one function and drive have the same
# outline and pins (their LEF macros differ only in the implant layers of
# their obstructions), so a swap from one to the other keeps every wire and
# needs no new placement or route. The session repairs setup at the slow
# corner with threshold swaps only and fails on any other change.

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
lassign [open_eco_session] block clocks reports stage

# The LVT twin of a cell in use may be a size that the flow keeps out of
# repair (the platform bars the *xp* sizes): a swap keeps the size that
# synthesis or repair chose, so the twins of the cells in use are allowed.
set twins {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin] && [dict exists $twins $twin] == 0} {
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      dict set twins $twin 1
    }
  }
}
unset_dont_use [dict keys $twins]

set before [eco_cell_state $block]
# Pin swaps would change which net meets which pin under the same wires,
# so every pin's net is recorded as well, and every net's wire.
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}
set nets_before [pin_nets $block]
set wired_before [wired_nets $block]

# A cell swap calls the global router's callback for the cell's nets, which
# crashes unless the router's incremental state exists (signal 11 in
# GlobalRouter::addDirtyNet), so that state is started, and never ended.
# repair_timing -sequence vt_swap is not used: on run top-27's route it
# destroyed the wires of the 20 nets of its 8 swapped cells while it
# updated their global routes. The swaps are made here instead, greedily:
# each round swaps every RVT cell with an LVT twin on the data paths of the
# endpoints still below the margin, until none is below it or no such cell
# is left on their paths.
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
global_route -start_incremental
set margin [expr {$::env(TOP_VT_SETUP_MARGIN) * 1e-12}]
set worst [sta::worst_slack_cmd max]
utl::info FLW 340 [format "routed worst setup slack %.1f ps" [expr {$worst * 1e12}]]
set setup_swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set swapped_now 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] && [dict exists $twins $twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped_now
      }
    }
  }
  set worst [sta::worst_slack_cmd max]
  utl::info FLW 348 [format "setup swap round %d: %d endpoints below the margin, %d cells swapped, worst slack %.1f ps" \
    $round [llength $paths] $swapped_now [expr {$worst * 1e12}]]
  incr setup_swaps $swapped_now
  if {$swapped_now == 0} break
}

# Slew: the driver of each pin over its limit at the slow corner swaps to
# its LVT twin, whose stronger drive shortens the edge on the same wire.
# Hold buffers keep their threshold, since they are there to be slow.
proc slew_violator_pins {} {
  set pins {}
  foreach line [split [captured {report_check_types -max_slew -violators}] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
set slew_pins [slew_violator_pins]
set drivers {}
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [string match hold* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] && [dict exists $twins $twin]} {
      dict set drivers [$inst getName] $twin
    }
  }
}
dict for {name twin} $drivers {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
}
utl::info FLW 347 "[llength $slew_pins] pins over the slew limit, [dict size $drivers] of their drivers swapped to LVT, [sta::max_slew_violation_count] pins over after"

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 341 "the threshold ECO added $name"
  }
  lassign [dict get $before $name] location master
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation]} {
    utl::error FLW 342 "the threshold ECO moved $name"
  }
  if {$master ne $now} {
    if {[regsub {_ASAP7_75t_[RL]$} $master {} ] ne [regsub {_ASAP7_75t_[RL]$} $now {}]} {
      utl::error FLW 343 "the threshold ECO changed $name from $master to $now, not its twin"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 344 "the threshold ECO removed cells"
}
if {[pin_nets $block] ne $nets_before} {
  utl::error FLW 346 "the threshold ECO changed pin connections"
}
if {[wired_nets $block] ne $wired_before} {
  utl::error FLW 349 "the threshold ECO destroyed wires"
}
utl::info FLW 345 "$swapped cells swapped to their other threshold"
# The hold sessions that follow read the list of swapped cells.
set out [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  if {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
    puts $out [$inst getName]
  }
}
close $out
report_corner_slacks $clocks $reports/${stage}_after.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
save_stage $::env(STAGE_OUTPUT)
