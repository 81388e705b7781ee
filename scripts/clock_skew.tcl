# ============================================================================
# clock_skew.tcl
# Insertion and skew of the flat functional clocks
# ============================================================================

# Sourced by flat_timing.tcl once the flat design is timed. Arrivals are the
# late rising arrivals at flop clock pins, from the clk_core port, root gates
# included. Every clock rises at 0, so the arrival is the insertion delay.
set insertion_limit [dict create clk_core 600.0 clk_half 700.0 clk_qtr 700.0]
set skew_limit 100.0

proc clock_pin_of {pin} {
  return [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
}

# A flop behind a gate that constants hold shut has no arrival, and is left
# out of the figures.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e12} {
    return ""
  }
  return $time
}

# ---------------------------------------------------------------- insertion and spread
# The SRAM clock pins are counted with the flops.
set figures {}
set clock_failed 0
puts [format "%-10s %7s %7s %7s %10s %10s %10s" clock flops srams stopped earliest latest spread]
foreach clock {clk_core clk_half clk_qtr} {
  set earliest 1e9
  set latest -1e9
  set flops 0
  set srams 0
  set stopped 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      incr stopped
      continue
    }
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
    if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
      incr srams
    } else {
      incr flops
    }
  }
  if {$flops == 0} {
    puts "CLOCK FAIL $corner: no flop is clocked by $clock"
    exit 1
  }
  set spread [expr {$latest - $earliest}]
  puts [format "%-10s %7d %7d %7d %10.1f %10.1f %10.1f" $clock $flops $srams $stopped $earliest $latest $spread]
  lappend figures [format "%s insertion %.0f ps, skew %.0f ps" $clock $latest $spread]
  if {$latest > [dict get $insertion_limit $clock] || $spread > $skew_limit} {
    set clock_failed 1
  }
}

# ---------------------------------------------------------------- skew between clocks
# For each flop that captures data launched on another clock, the largest
# difference to the clock arrival of any flop in its fan-in on that clock.
# Output ports and clock gate enables have no capturing flop and are skipped,
# because asking them for one crashes the timer.
foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core} {
  set worst 0.0
  set pairs 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path is_check] || [$path is_gated_clock]} continue
    lappend endpoints [list [get_property $path endpoint] [get_property $path endpoint_clock_pin]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint data_pin capture_pin
    set capture_time [arrival $capture_pin]
    if {$capture_time eq ""} continue
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set launch_pin [clock_pin_of $start]
      if {$launch_pin eq ""} continue
      set launch_clocks {}
      foreach clock [get_property $launch_pin clocks] {
        lappend launch_clocks [get_name $clock]
      }
      if {$launch ni $launch_clocks} continue
      set launch_time [arrival $launch_pin]
      if {$launch_time eq ""} continue
      set worst [expr {max($worst, abs($launch_time - $capture_time))}]
      incr pairs
    }
  }
  puts [format "%-10s -> %-10s %7d pairs, worst skew %.1f ps" $launch $capture $pairs $worst]
  if {$pairs == 0} {
    puts "CLOCK FAIL $corner: no flop pair from $launch to $capture"
    exit 1
  }
  lappend figures [format "%s to %s skew %.0f ps" $launch $capture $worst]
  if {$worst > $skew_limit} {
    set clock_failed 1
  }
}

set verdict [expr {$clock_failed ? "FAIL" : "PASS"}]
puts "CLOCK $verdict $corner: [join $figures {, }] (limits 600/700 ps, 100 ps)"
