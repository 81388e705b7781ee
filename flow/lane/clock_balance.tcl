# ============================================================================
# clock_balance.tcl
# Clock gate sizing, gate taps and branch delays
# ============================================================================

# ---------------------------------------------------------------- tree walk
proc clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Register clock pins reached from a net through buffers, not through gates.
# Every sequential cell of the kit has its clock on pin CLK.
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[clock_buffer $inst] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[tree_registers $output]
      }
    } elseif {$pin eq "CLK" && ![clock_gate $inst]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

# Every register clock pin below a net, through gates too.
proc all_tree_registers {net} {
  set pins [tree_registers $net]
  foreach gate [tree_gates $net] {
    lappend pins {*}[all_tree_registers [[$gate findITerm GCLK] getNet]]
  }
  return $pins
}

proc tree_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[clock_gate $inst] && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {[clock_buffer $inst] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend gates {*}[tree_gates $output]
      }
    }
  }
  return $gates
}

# Pins are found by their database names, which keep the escapes that a
# get_pins pattern would read.
proc late_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc mean_arrival {pin_names} {
  if {![llength $pin_names]} {
    return 0.0
  }
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [late_arrival $name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Nets from a gate's clock net up to the output of the gate above it,
# nearest first, each with the pin that drives it.
proc driver_chain {net} {
  set chain {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain [list $net "[$inst getName]/[[$driver getMTerm] getName]"]
    if {![clock_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![clock_buffer $inst]} break
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# ---------------------------------------------------------------- gate sizes
proc size_clock_gates {block branch_master gate_master} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if {![clock_gate $inst]} continue
    if {[string match u_clocks/* [$inst getName]]} {
      $inst swapMaster [$db findMaster $branch_master]
    } else {
      $inst swapMaster [$db findMaster $gate_master]
    }
  }
}

# ---------------------------------------------------------------- gate taps
# A gate below a branch sits at a leaf of the branch tree, so its registers
# come late by the gate and its own tree. Each gate's clock pin is moved up
# the branch tree to the nearest net from which its registers are no later
# than the mean arrival of the branch's ungated registers, and delay buffers
# then bring the gate's registers up to that mean. A gate that is late even
# on the branch net stays there. Timing is updated after each move, because
# every gate moved up loads the nets above it.
proc tap_clock_gates {block tolerance buffer_cell {target ""} {reach inf}} {
  set moved 0
  set padded 0
  foreach gate [$block getInsts] {
    if {![clock_gate $gate] || [string match u_clocks/* [$gate getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set chain [driver_chain [$clock_pin getNet]]
    if {[llength $chain] < 2} continue
    set branch_net [lindex $chain end 0]
    set gate_target $target
    if {$gate_target eq ""} {
      set gate_target [mean_arrival [tree_registers $branch_net]]
    }
    set below [all_tree_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $below] || $gate_target == 0.0} continue
    set own_delay [expr {[mean_arrival $below] - [late_arrival "[$gate getName]/CLK"]}]

    # A net whose driver stands beyond the reach would hang a long wire on
    # the tree above, so the search stops there.
    lassign [$gate getLocation] gate_x gate_y
    set best [lindex $chain 0]
    foreach entry $chain {
      lassign $entry net driver
      lassign [[[ord::get_db_block] findInst [file dirname $driver]] getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]]
      if {$distance > $reach} break
      set best $entry
      if {[late_arrival $driver] + $own_delay <= $gate_target + $tolerance} break
    }
    set old_net [$clock_pin getNet]
    set new_net [lindex $best 0]
    if {$new_net ne $old_net} {
      $clock_pin disconnect
      $clock_pin connect $new_net
      remove_idle_buffers $old_net
      estimate_parasitics -placement
      incr moved
    }

    set name [string map {/ _} [$gate getName]]
    incr padded [delay_clock_pins [list "[$gate getName]/CLK"] $below $gate_target $buffer_cell $name]
  }
  return [list $moved $padded]
}

# ---------------------------------------------------------------- branch delays
# Delay buffers go ahead of clock pins on one net, one at a time, until the
# registers below reach the target arrival to within half a buffer's delay.
proc delay_clock_pins {pins registers target buffer_cell name} {
  set added 0
  set arrival [mean_arrival $registers]
  set step 10.0
  set first [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]
  lassign [$first getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set load_pins {}
  foreach pin $pins {
    lappend load_pins [sta::find_pin $pin]
  }
  while {$added < 24 && $target - $arrival > $step / 2.0} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
      -location $location \
      -buffer_name ${name}_delay_$added -net_name ${name}_delay_net_$added
    estimate_parasitics -placement
    set later [mean_arrival $registers]
    set step [expr {max($later - $arrival, 1.0)}]
    set arrival $later
    incr added
  }
  return $added
}

# ---------------------------------------------------------------- root net
# Buffers on a net whose loads all sit beside its driver only add delay.
# Each one is taken out and its loads joined to the net above it.
proc remove_tree_buffers {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![clock_buffer $inst] || [[$iterm getMTerm] getName] ne "A"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      incr removed [remove_tree_buffers $output]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

# ---------------------------------------------------------------- lockup latches
# The cell that drives a net, through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![clock_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Each lockup latch is clocked from the leaf net of the flop whose output it
# holds, and stands beside that flop. Scan stitching connects it to the
# flop's clock before the tree, and the tree builder leaves it on that net's
# root. A latch behind a hardened block takes the leaf of the nearest
# register, whose arrival is balanced to the block's registers, among those
# of the clock root of the flop that the latch feeds. Any nearer register
# may be on another clock, and the latch's path to that flop would then
# cross clocks in function.
proc hang_lockup_latches {block} {
  set moved 0
  set registers [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [clock_gate $inst] || [[$inst getMaster] isBlock] ||
        [string match DLL* [[$inst getMaster] getName]]} continue
    dict lappend registers [clock_root $inst] $inst
  }
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} continue
    if {[[$source getMaster] isBlock]} {
      lassign [chain_sink [[$inst findITerm Q] getNet]] kind sink
      if {$kind ne "flop"} {
        utl::error FLW 168 "lockup latch [$inst getName] behind a block feeds no flop"
      }
      set source [nearest_inst $inst [dict get $registers [clock_root [$sink getInst]]]]
    }
    set source_clock [$source findITerm CLK]
    if {$source_clock eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$source_clock getNet]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

proc nearest_inst {inst candidates} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- leaf balance
# Register clock pins by the net that clocks them.
proc leaf_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [clock_gate $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend groups [[$iterm getNet] getName] "[$inst getName]/CLK"
  }
  return $groups
}

# Each leaf net that comes early against the target, the latest leaf unless
# given, gets a chain of delay buffers ahead of it. A chain is never made
# longer than its leaf's lag divided by the step, so that no leaf passes the
# target. The first pass takes the given step, which is above a buffer's
# delay, and the later passes take the step that each leaf's own chain has
# shown, so the chains close in on the target from below.
proc delay_leaf {block pins count buffer_cell name} {
  set loads [leaf_input $block $pins]
  set first [$block findInst [file dirname [lindex $loads 0]]]
  lassign [$first getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set load_pins [lmap pin $loads {sta::find_pin $pin}]
  for {set link 0} {$link < $count} {incr link} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $location \
      -buffer_name ${name}_$link -net_name ${name}_net_$link
  }
  return $count
}

# The delay goes ahead of the buffer or gate that drives the leaf, where it
# sees one input and keeps the leaf's slew, unless that driver also clocks
# other branches. Then it goes ahead of the registers themselves.
proc leaf_input {block pins} {
  set net [[[$block findInst [file dirname [lindex $pins 0]]] findITerm CLK] getNet]
  set driver [data_driver $net]
  if {$driver eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_buffer $inst] || [clock_gate $inst] || [[$inst getMaster] isBlock]} {
      return $pins
    }
  }
  if {[clock_buffer $driver]} {
    return [list "[$driver getName]/A"]
  } elseif {[clock_gate $driver]} {
    return [list "[$driver getName]/CLK"]
  }
  return $pins
}

proc data_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc balance_leaves {block buffer_cell tolerance max_chain step {target ""}} {
  set groups [leaf_groups $block]
  set means {}
  dict for {net pins} $groups {
    dict set means $net [mean_arrival $pins]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  utl::info FLW 164 [format "leaves %.1f to %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]

  set added 0
  set chains {}
  foreach pass {1 2 3} {
    set index 0
    dict for {net pins} $groups {
      set arrival [mean_arrival $pins]
      set early [expr {$target - $arrival}]
      if {![dict exists $chains $net]} {
        dict set chains $net [list 0 $arrival]
      }
      lassign [dict get $chains $net] length start
      if {$early <= $tolerance} continue
      set leaf_step [expr {$length > 0 ? max(($arrival - $start) / $length, 1.0) : $step}]
      set count [expr {min(int(floor($early / $leaf_step)), $max_chain)}]
      if {$count < 1} continue
      incr added [delay_leaf $block $pins $count $buffer_cell leaf_${pass}_${index}_delay]
      dict set chains $net [list [expr {$length + $count}] $start]
      incr index
    }
    estimate_parasitics -placement
    set arrivals [lmap pins [dict values $groups] {mean_arrival $pins}]
    utl::info FLW 165 [format "leaf pass %d: %d buffers, leaves %.1f to %.1f ps" $pass $added \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $added
}
