# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- flop pairs
# Every flop that synthesis may use (DFFHQNx1 to x3) has a scan twin of the
# same drive and threshold. SDFH has QN alone, like its plain twin.
proc scan_master_name {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_${vt}
  }
  return ""
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 101 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- swap
# Replaces each plain flop by its scan twin under the same name, with the
# scan enable joined and the scan input left for stitching.
proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_name [[$inst getMaster] getName]]
    if {$scan_name eq ""} continue
    set scan_master [$db findMaster $scan_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Clock gates from synthesis come with their test enable tied low. Each is
# joined to the scan enable, so every gate is open in shift.
proc join_clock_gate_test_enables {block scan_enable} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && ![tied_net $net]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
  return $joined
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

proc remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------- stitch
# A clock root is the RTL clock gate (the wrapper's cell u_icg) or port that
# a flop's clock comes from, through buffers and enable gates. Flops under
# different roots can see a skew in shift, so a chain that passes from one
# root to another does so through a lockup latch.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {[string match */u_icg [$cell getName]]} {
      return [$cell getName]
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# Flops in serpentine order: by clock root, then in bands of rows across
# the core, alternately west to east and east to west.
proc chain_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [clock_root $inst] $band $along $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  return $keyed
}

proc stitch_scan_chains {block chains band_height lockup_master} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set order [chain_order $flops $band_height]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set scan_enable [port_net $block scan_en]
  set total [llength $order]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set previous_net [port_net $block "scan_in\[$chain\]"]
    set previous_root ""
    set previous_clock NULL
    foreach entry [lrange $order $first $last] {
      lassign $entry root band along inst
      set scan_input [$inst findITerm SI]
      if {$previous_root ne "" && $root ne $previous_root} {
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect $previous_clock
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
    }
    # A chain ends on a functional flop without a reset, so scan_out would be
    # unknown after reset in function. It leaves through an AND with scan_en,
    # which holds the port at 0 outside shift. A chain that had to end on a
    # flop with a reset would tie the stitch order to the RTL's resets.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $gated_net
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    $scan_output disconnect
    $scan_output connect $gated_net
    utl::info FLW 102 "scan chain $chain: [expr {$last - $first + 1}] flops"
  }
  remove_idle_ties $block
  return $lockups
}

# ---------------------------------------------------------------- reorder by leaf
# The chains are stitched at placement, before the clock tree exists, so
# neighbouring flops of a chain often hang on different leaves of the tree,
# and each such link carries the skew between two leaves into shift hold.
# Once the tree is built, each run of directly linked flops between two
# other chain elements (a lockup latch, a lane, a buffer, a port or the
# output gate) is put in a new order: the flops of one leaf net follow each
# other, leaves are taken nearest first from where the run enters, and
# within a leaf nearest flop first. A run keeps its flops, its entry and
# its exit, so chain lengths, clock roots and lockup latches stay as they
# are.
proc chain_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
      return [list flop $iterm]
    }
    if {$pin eq "D" && [string match DLL* [$master getName]]} {
      return [list lockup $iterm]
    }
    if {[string match scan_out_gate_* [$inst getName]]} {
      return [list gate $iterm]
    }
    if {[$master isBlock] && [string match scan_in* $pin]} {
      return [list lane $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [output_net [$iterm getInst]]
      if {$output ne "NULL" && [lindex [chain_sink $output] 0] ne "none"} {
        return [list buffer $iterm]
      }
    }
  }
  return [list none NULL]
}

proc chain_output {kind iterm} {
  set inst [$iterm getInst]
  switch $kind {
    flop    { return [[$inst findITerm QN] getNet] }
    lockup  { return [[$inst findITerm Q] getNet] }
    buffer  { return [output_net $inst] }
    lane    {
      set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

# The chain from a scan input port as a list of {kind iterm} in order.
proc chain_elements {block port} {
  set elements {}
  set net [[$block findBTerm $port] getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 1000000} {
    lassign [chain_sink $net] kind iterm
    if {$kind eq "none"} {
      utl::error FLW 141 "scan chain from $port breaks at net [$net getName]"
    }
    lappend elements [list $kind $iterm]
    if {$kind eq "gate"} break
    set net [chain_output $kind $iterm]
    incr seen
  }
  return $elements
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc nearest_first {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# The run ends at the flop nearest its exit, so that the exit keeps a short
# link: that flop's leaf comes last, and the flop last within it.
proc leaf_run_order {flops x y exit_x exit_y} {
  set last [lindex [nearest_first $flops $exit_x $exit_y] 0]
  set last_leaf [clock_net_name $last]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_net_name $inst] $inst
  }
  set final [dict get $groups $last_leaf]
  dict unset groups $last_leaf
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance inf
    dict for {leaf members} $groups {
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [nearest_first [dict get $groups $best] $x $y]
    dict unset groups $best
    lappend order {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  set index [lsearch -exact $final $last]
  set members [nearest_first [lreplace $final $index $index] $x $y]
  lappend order {*}$members $last
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_net_name [lindex $flops $i]] ne [clock_net_name [lindex $flops [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Returns {runs flops leaf_changes_before leaf_changes_after}.
proc reorder_scan_chains {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set runs 0
  set total 0
  set before 0
  set after 0
  foreach port $ports {
    set elements [chain_elements $block $port]
    # Runs of flops whose links are direct; the element after a run holds
    # its exit pin.
    set run {}
    set entry_net [[$block findBTerm $port] getNet]
    lappend elements [list end NULL]
    foreach element $elements {
      lassign $element kind iterm
      if {$kind eq "flop"} {
        lappend run [$iterm getInst]
        continue
      }
      # A buffer after a run may serve the last flop's functional loads as
      # well, so that flop keeps its place and ends the run.
      if {$kind eq "buffer" && [llength $run]} {
        set iterm [[lindex $run end] findITerm SI]
        set run [lrange $run 0 end-1]
      }
      if {[llength $run] > 2 && $kind ne "end"} {
        set first [lindex $run 0]
        set entry_net [[$first findITerm SI] getNet]
        set driver [net_driver $entry_net]
        if {$driver ne "NULL"} {
          lassign [[$driver getInst] getLocation] x y
        } else {
          lassign [$first getLocation] x y
        }
        lassign [$iterm getAvgXY] - exit_x exit_y
        set order [leaf_run_order $run $x $y $exit_x $exit_y]
        incr before [leaf_changes $run]
        incr after [leaf_changes $order]
        foreach inst $order {
          [$inst findITerm SI] disconnect
        }
        $iterm disconnect
        set net $entry_net
        foreach inst $order {
          [$inst findITerm SI] connect $net
          set net [[$inst findITerm QN] getNet]
        }
        $iterm connect $net
        incr runs
        incr total [llength $run]
      }
      set run {}
    }
  }
  return [list $runs $total $before $after]
}
