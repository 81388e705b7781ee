# ============================================================================
# slvt_share.tcl
# SLVT share of standard cells, per level and design
# ============================================================================

set limit_pct 25.0

# Physical-only cells (taps, fill, decap) carry no logic and are left out of
# the count. Macros (SRAMs, hardened lanes) are not standard cells.
proc physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> suffix]} {
    return $suffix
  }
  return ""
}

# Master names of a database or a Verilog netlist, one entry per instance.
proc instance_masters {file} {
  if {![file exists $file]} {
    puts "SLVT FAIL: missing input $file"
    exit 1
  }
  set masters {}
  if {[file extension $file] eq ".odb"} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    foreach inst [[[$db getChip] getBlock] getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
    return $masters
  }
  set in [open $file]
  set keywords {module endmodule input output inout wire assign supply0 supply1 tri}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
      if {$master ni $keywords} {
        lappend masters $master
      }
    }
  }
  close $in
  return $masters
}

# ---------------------------------------------------------------- count one level
proc count_level {level file} {
  set counts [dict create R 0 L 0 SL 0 physical 0 macro 0 lanes 0]
  foreach master [instance_masters $file] {
    if {[physical_only $master]} {
      dict incr counts physical
      continue
    }
    set suffix [flavour $master]
    if {$suffix ne ""} {
      dict incr counts $suffix
    } else {
      dict incr counts macro
      if {$master eq "acq_lane"} {
        dict incr counts lanes
      }
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    puts "SLVT FAIL $level: no standard cells found in $file"
    exit 1
  }
  dict set counts cells $cells
  puts [format "%-6s %8d cells  RVT %8d  LVT %8d  SLVT %8d  %5.2f%%  (%d taps, fill and decap left out, %d macros)" \
    $level $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts physical] [dict get $counts macro]]
  return $counts
}

# ---------------------------------------------------------------- levels and design
set results {}
set failures {}
foreach {level variable} {lane SLVT_LANE top SLVT_TOP} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  set counts [count_level $level $::env($variable)]
  set share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
  lappend results [format "%s %.2f%%" $level $share]
  if {$share > $limit_pct} {
    lappend failures $level
  }
  set level_counts($level) $counts
}

if {[llength $results] == 0} {
  puts "SLVT FAIL: give SLVT_LANE, SLVT_TOP or both"
  exit 1
}

# The design holds the top's cells and every lane instance's.
if {[info exists level_counts(lane)] && [info exists level_counts(top)]} {
  set lanes [dict get $level_counts(top) lanes]
  if {$lanes != 8} {
    puts "SLVT FAIL: the top holds $lanes lane instances, not 8"
    exit 1
  }
  set cells [expr {[dict get $level_counts(top) cells] + $lanes * [dict get $level_counts(lane) cells]}]
  set slvt  [expr {[dict get $level_counts(top) SL] + $lanes * [dict get $level_counts(lane) SL]}]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-6s %8d cells  SLVT %8d  %5.2f%%  (top and %d lanes)" design $cells $slvt $share $lanes]
  lappend results [format "design %.2f%%" $share]
  if {$share > $limit_pct} {
    lappend failures design
  }
}

if {[llength $failures] > 0} {
  puts "SLVT FAIL [join $results {, }] (limit $limit_pct%, over in [join $failures {, }])"
  exit 1
}
puts "SLVT PASS [join $results {, }] (limit $limit_pct%)"
