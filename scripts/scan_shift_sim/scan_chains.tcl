# ============================================================================
# scan_chains.tcl
# Chain lengths and inversions, and the netlist to shift
# ============================================================================

set database $::env(SCAN_DATABASE)
if {![file exists $database]} {
  puts "SCAN FAIL: missing input $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------- lane chains
# At the top a chain passes through a lane instance from scan_in[k] to
# scan_out[k], with the length and inversion of the lane's own chain k.
set lane_chains {}
if {[info exists ::env(SCAN_LANE_CHAINS)] && $::env(SCAN_LANE_CHAINS) ne ""} {
  if {![file exists $::env(SCAN_LANE_CHAINS)]} {
    puts "SCAN FAIL: missing input $::env(SCAN_LANE_CHAINS)"
    exit 1
  }
  set in [open $::env(SCAN_LANE_CHAINS)]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+([01])$} $line -> chain length invert]} {
      dict set lane_chains $chain [list $length $invert]
    }
  }
  close $in
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- next element
# Follows a net through buffers, inverters and the scan-output AND to the
# chain elements it feeds.
# Each result is {kind object invert}: a scan flop's SI, a lockup latch's D,
# a lane's scan input or a scan output port.
proc chain_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net invert
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $invert]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $invert]
      } elseif {$master eq "acq_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list lane [list $inst $index] $invert]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [output_net $inst] $invert]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [output_net $inst] [expr {1 - $invert}]]
      } elseif {[regexp {^AND2} $master]} {
        # The lane gates each scan output with scan_en, which is high in shift.
        lappend queue [list [output_net $inst] $invert]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- trace every chain
set chains [llength [get_ports scan_in*]]
set flops_chained 0
set lines {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set invert 0
  set elements {}
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      puts "SCAN FAIL: chain $chain splits or stops after $length flops ([llength $next] successors)"
      exit 1
    }
    lassign [lindex $next 0] kind object step
    set invert [expr {$invert ^ $step}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "SCAN FAIL: chain $chain ends on $object"
        exit 1
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      incr flops_chained
      set invert [expr {1 - $invert}]
      lappend elements $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [output_net $object]
    } else {
      lassign $object inst index
      if {![dict exists $lane_chains $index]} {
        puts "SCAN FAIL: chain $chain enters [$inst getName] with no lane chain $index given"
        exit 1
      }
      lassign [dict get $lane_chains $index] lane_length lane_invert
      incr length $lane_length
      set invert [expr {$invert ^ $lane_invert}]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  lappend lines "$chain $length $invert"
  set chain_flops($chain) $elements
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flops_chained} {
  puts "SCAN FAIL: [expr {$scan_flops - $flops_chained}] of $scan_flops scan flops are on no chain"
  exit 1
}

set out [open $::env(SCAN_CHAINS) w]
puts $out [join $lines \n]
close $out
puts "note chains (index length inverted): [join $lines {, }]"

# ---------------------------------------------------------------- planted fault
# SCAN_FAULT=N feeds the tenth flop of chain N from the scan enable in place
# of its predecessor, after the chains above were traced, so that the shift
# simulation can be seen to fail on a broken chain.
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  set flop [lindex $chain_flops($::env(SCAN_FAULT)) 9]
  set scan_in [$flop findITerm SI]
  $scan_in disconnect
  $scan_in connect [[$block findBTerm scan_en] getNet]
  puts "note chain $::env(SCAN_FAULT) broken at [$flop getName]"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
