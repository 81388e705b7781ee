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
