# ============================================================================
# check_floorplan.tcl
# Placed design against its floorplan and scan targets
# ============================================================================

source [file dirname [info script]]/../flow/common/scan.tcl

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings as the flow reads them: NAME = VALUE lines of a make fragment.
proc read_settings {file} {
  set settings {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*([A-Z_]+)\s*[:?]?=\s*(\S+)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $in
  return $settings
}

proc limits_top_layer {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $text -> layer]} {
    return ""
  }
  return $layer
}

# Each level's settings file and the names of the settings read here.
set root [file normalize [file dirname [info script]]/..]
if {$level eq "lane"} {
  set settings [read_settings $root/flow/lane/stages.mk]
  set start_key LANE_UTILIZATION
  set ceiling_key LANE_MAX_UTILIZATION
} else {
  set settings [read_settings $root/flow/top/top.mk]
  set start_key TOP_UTILIZATION
  set ceiling_key TOP_MAX_UTILIZATION
}
set top_layer [limits_top_layer $root/signoff/acq_$level.limits.toml]

# ---------------------------------------------------------------- planted fault
# CHECK_FAULT moves one pin off its edge in memory, so that the check can be
# seen to fail on a bad input.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  set bterm [$block findBTerm $::env(CHECK_FAULT)]
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set height [expr {[$box yMax] - [$box yMin]}]
      set shift [expr {[$die yMax] - $height - [$box yMin]}]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
        [$box xMax] [expr {[$box yMax] + $shift}]
      odb::dbBox_destroy $box
    }
  }
  puts "note pin [$bterm getName] moved to the north edge"
}

# ---------------------------------------------------------------- outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "note outline %.3f x %.3f um, core %.3f x %.3f um" $width $height \
  [microns [$core dx]] [microns [$core dy]]]

if {$level eq "lane"} {
  set k [expr {(2.0 * [dict get $settings STRIP_HEIGHT] - 3.0 * [dict get $settings LANE_CHANNEL] \
    - 2.0 * [dict get $settings DIE_EDGE]) / 4.0}]
  set excess [expr {$width - $height - $k}]
  if {abs($excess) > 0.5} {
    fail [format "lane is %.2f um wider than tall, the 2:1 die needs %.2f" [expr {$width - $height}] $k]
  } else {
    pass [format "four lanes fit a 2:1 die (width less height %.2f um)" [expr {$width - $height}]]
  }
  set pin_margin [dict get $settings LANE_PIN_MARGIN]
  if {abs([microns [$core yMin]] - $pin_margin) > 0.001} {
    fail "core starts [microns [$core yMin]] um above the pin edge, the flow sets $pin_margin"
  }
}

# ---------------------------------------------------------------- utilization
# Utilization counts standard cells and SRAMs over the core less the lane
# outlines, which at the top are hardened blocks of their own.
set cell_area 0.0
set lane_area 0.0
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] eq "acq_lane"} {
    set lane_area [expr {$lane_area + [master_area $master]}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $lane_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set start [dict get $settings $start_key]
set ceiling [dict get $settings $ceiling_key]

# The lane outline is sized from its start utilization, so the lane must
# stay near it. The top's die follows from the lanes, so only its ceiling
# applies there.
set floor [expr {$level eq "lane" ? $start - 1.0 : 0.0}]
if {$utilization < $floor || $utilization > $ceiling} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %s%%" $utilization $floor $ceiling]
} else {
  pass [format "utilization %.1f%% (start %s%%, ceiling %s%%)" $utilization $start $ceiling]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# ---------------------------------------------------------------- keep-outs
if {$outside > 0} {
  fail "$outside standard cells lie outside the core"
} else {
  pass "every standard cell lies inside the core"
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set halo [expr {round([dict get $settings TOP_MACRO_HALO] * $dbu)}]
  set box [$macro getBBox]
  set crowding 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowding
    }
  }
  if {$crowding > 0} {
    fail "$crowding cells inside the halo of [$macro getName]"
  }
}

# ---------------------------------------------------------------- pins
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return [list $edges [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# interface, name patterns, edge
if {$level eq "lane"} {
  set interfaces {
    command  {cmd_*}                                   south
    read     {rd_*}                                    south
    clock    {clk_run div_sync clk_core rst_*}         south
    status   {sts_*}                                   south
    symbols  {sym_*}                                   south
    test     {test_mode scan_en scan_in* scan_out*}    south
  }
  set pin_layers {M3 M5}
} else {
  set interfaces {
    ingress      {ing_*}                                   west
    descriptors  {desc_*}                                  north
    registers    {s_axi_*}                                 north
    clock        {clk_core div_sync rst_*}                 north
    test         {scan_clk test_mode scan_en scan_in* scan_out*} north
    symbols      {sym_*}                                   east
  }
  set pin_layers {M4 M5 M6 M7}
}

set order {}
set wrong_edge 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set group ""
  foreach {interface patterns edge} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $interface
        set wanted $edge
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  lassign [pin_edge $bterm] edges layer x y
  if {$wanted ni $edges} {
    fail "pin $name lies on [expr {$edges eq {} ? {no edge} : $edges}], its interface $group belongs on the $wanted edge"
    incr wrong_edge
  }
  if {$layer ni $pin_layers} {
    fail "pin $name is on $layer, not on [join $pin_layers /]"
    incr wrong_layer
  }
  dict lappend order $group [expr {$wanted in {north south} ? $x : $y}]
}
if {$wrong_edge == 0} {
  pass "every signal pin lies on its interface's edge"
}
if {$wrong_layer == 0} {
  pass "every signal pin is on [join $pin_layers /]"
}

if {$level eq "lane"} {
  set previous ""
  set previous_end 0
  foreach group {command read clock status symbols test} {
    set positions [lsort -integer [dict get $order $group]]
    if {$previous ne "" && [lindex $positions 0] < $previous_end} {
      fail "the $group pins overlap the $previous pins along the edge"
    }
    set previous $group
    set previous_end [lindex $positions end]
  }
  lassign [pin_edge [$block findBTerm clk_core]] edges layer x y
  set off [expr {abs([microns $x] - $width / 2.0)}]
  if {$off > 0.1} {
    fail [format "clk_core lies %.3f um from the centre of its edge" $off]
  } else {
    pass "interfaces follow the data flow along the edge, clk_core at its centre"
  }
}

# ---------------------------------------------------------------- macro orientation
if {$level eq "top"} {
  set facing 0
  foreach lane [$block getInsts] {
    if {![regexp {^u_lane_(\d+)$} [$lane getName] -> index]} continue
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$lane getOrient] ne $wanted} {
      fail "[$lane getName] is [$lane getOrient], not $wanted"
    } else {
      incr facing
    }
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_sram_(\d+)/} [$inst getName] -> index]} {
      dict set srams $index $inst
    }
  }
  for {set pair 0} {$pair < 8} {incr pair} {
    set first [expr {2 * $pair}]
    set second [expr {2 * $pair + 1}]
    if {![dict exists $srams $first] || ![dict exists $srams $second]} {
      fail "SRAM pair $pair is missing"
      continue
    }
    set orients [list [[dict get $srams $first] getOrient] [[dict get $srams $second] getOrient]]
    if {$orients ni {{MY R0} {R180 MX}}} {
      fail "SRAMs of pair $pair are $orients and do not face each other"
    } else {
      incr facing
    }
  }
  if {$facing == 16} {
    pass "north lanes R0, south lanes MX, and the SRAMs of each pair face each other"
  }
}

# ---------------------------------------------------------------- scan
set plain 0
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    lappend flops $inst
  }
}
if {$plain > 0} {
  fail "$plain flops have no scan twin"
}

set scan_enable_nets [list [[[$block findBTerm scan_en] getNet] getName]]
set loose_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [tied_net $net]} {
    incr loose_gates
  }
}
if {$loose_gates > 0} {
  fail "$loose_gates clock gates have no test enable"
} else {
  pass "every clock gate has a test enable"
}

# The chain element that a net feeds, through buffers, inverters and the
# gate that holds a scan output low outside shift: a scan flop's SI, a lockup
# latch's D, a lane's scan input or a scan output.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> part]} {
        lappend found [list lane $inst $part]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set chains [llength [get_ports scan_in*]]
set seen {}
set lengths {}
set missing_lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous_root ""
  set crossed 0
  set ended ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object part
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {$kind eq "lockup"} {
      set crossed 1
      set net [output_net $object]
      continue
    }
    if {$kind eq "lane"} {
      set root [$object getName]
      if {$previous_root ne "" && $root ne $previous_root && !$crossed} {
        incr missing_lockups
      }
      set previous_root $root
      set crossed 0
      set net [[$object findITerm "scan_out\[$part\]"] getNet]
      continue
    }
    if {[dict exists $seen [$object getName]]} {
      fail "chain $chain passes [$object getName] twice"
      break
    }
    dict set seen [$object getName] $chain
    set root [clock_root $object]
    if {$previous_root ne "" && $root ne $previous_root && !$crossed} {
      incr missing_lockups
    }
    set previous_root $root
    set crossed 0
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $ended"
  }
  lappend lengths $length
}
set unchained [expr {[llength $flops] - [dict size $seen]}]
puts "note chain lengths $lengths"
if {$unchained != 0} {
  fail "$unchained scan flops are on no chain"
}
if {$missing_lockups > 0} {
  fail "$missing_lockups changes of clock root have no lockup latch"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not balanced"
}
if {$unchained == 0 && $missing_lockups == 0} {
  pass "$chains chains hold all [llength $flops] scan flops, with a lockup at each change of clock root"
}

# ---------------------------------------------------------------- routing layers
if {$level eq "lane" && [dict get $settings LANE_MAX_ROUTING_LAYER] ne $top_layer} {
  fail "the flow routes to [dict get $settings LANE_MAX_ROUTING_LAYER], the limits to $top_layer"
}
set tech [ord::get_db_tech]
set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
        incr high
      }
    }
  }
}
if {$high > 0} {
  fail "$high pin or grid shapes lie above $top_layer"
} else {
  pass "pins and grid stay on $top_layer and below"
}

if {$level eq "lane"} {
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $supply_layers] ne {M5}} {
    fail "supply pins are on [dict keys $supply_layers], not on the M5 straps"
  } else {
    pass "supply pins are the M5 straps"
  }
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "CHECK FAIL $failures"
  exit 1
}
puts "CHECK PASS"
