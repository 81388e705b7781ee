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
proc tap_clock_gates {block tolerance buffer_cell} {
  set moved 0
  set padded 0
  foreach gate [$block getInsts] {
    if {![clock_gate $gate] || [string match u_clocks/* [$gate getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set chain [driver_chain [$clock_pin getNet]]
    if {[llength $chain] < 2} continue
    set branch_net [lindex $chain end 0]
    set target [mean_arrival [tree_registers $branch_net]]
    set below [all_tree_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $below] || $target == 0.0} continue
    set own_delay [expr {[mean_arrival $below] - [late_arrival "[$gate getName]/CLK"]}]

    set best [lindex $chain end]
    foreach entry $chain {
      lassign $entry net driver
      if {[late_arrival $driver] + $own_delay <= $target + $tolerance} {
        set best $entry
        break
      }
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
    incr padded [delay_clock_pins [list "[$gate getName]/CLK"] $below $target $buffer_cell $name]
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
