# ============================================================================
# utilization.tcl
# Lane and top utilization against the floorplan
# ============================================================================

# Standard cells count with their taps, as in the floorplan check, and fill
# and decap are left out. The top counts its SRAMs as cells and divides by
# the die less the lane outlines, as its floorplan does.
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc area_um2 {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "UTILIZATION FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc open_level {level file} {
  if {![file exists $file]} {
    puts "UTILIZATION FAIL $level: missing input $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

# ---------------------------------------------------------------- planted fault
# UTILIZATION_FAULT=core halves the core in memory, so that the check can be
# seen to fail.
proc plant_fault {block} {
  if {![info exists ::env(UTILIZATION_FAULT)] || $::env(UTILIZATION_FAULT) ne "core"} {
    return
  }
  set core [$block getCoreArea]
  $core set_yhi [expr {([$core yMin] + [$core yMax]) / 2}]
  $block setCoreArea $core
  puts "note core halved"
}

# ---------------------------------------------------------------- measure one level
proc measure {level file} {
  set db [open_level $level $file]
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  plant_fault $block

  set cell_area 0.0
  set sram_area 0.0
  set lane_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq "acq_lane"} {
      set lane_area [expr {$lane_area + $area}]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }

  if {$level eq "lane"} {
    set region [area_um2 [$block getCoreArea] $dbu]
    set used $cell_area
    set note "cells over core"
  } else {
    set region [expr {[area_um2 [$block getDieArea] $dbu] - $lane_area}]
    set used [expr {$cell_area + $sram_area}]
    set note "cells and SRAMs over die less lanes"
  }
  odb::dbDatabase_destroy $db
  if {$region <= 0.0} {
    puts "UTILIZATION FAIL $level: no core or die area in $file"
    exit 1
  }
  set percent [expr {100.0 * $used / $region}]
  puts [format "%-5s %6.1f%%  cells %d, %.0f um2  SRAMs %.0f um2  region %.0f um2 (%s)" \
    $level $percent $cells $cell_area $sram_area $region $note]
  return $percent
}

# ---------------------------------------------------------------- levels
# Each level lies between its starting figure, less one point of rounding, and
# the ceiling that its flow repairs to.
set results {}
set failures {}
foreach level {lane top} {
  set key [string toupper $level]
  if {![info exists ::env(UTILIZATION_$key)] || $::env(UTILIZATION_$key) eq ""} continue
  set start   [setting UTILIZATION_${key}_START]
  set ceiling [setting UTILIZATION_${key}_CEILING]
  set percent [measure $level $::env(UTILIZATION_$key)]
  lappend results [format "%s %.1f%% (%s to %s%%)" $level $percent $start $ceiling]
  if {$percent < $start - 1.0 || $percent > $ceiling} {
    lappend failures $level
  }
}

if {[llength $results] == 0} {
  puts "UTILIZATION FAIL: give UTILIZATION_LANE, UTILIZATION_TOP or both"
  exit 1
}
if {[llength $failures] > 0} {
  puts "UTILIZATION FAIL [join $results {, }], out of range: [join $failures {, }]"
  exit 1
}
puts "UTILIZATION PASS [join $results {, }]"
