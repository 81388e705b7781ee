# ============================================================================
# eco.tcl
# Routed ECO: legalization of the edits and the nets routed again, shared by
# the lane's and the top's ECO stages
# ============================================================================

# Location and master of every cell, by name.
proc eco_cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc eco_unchanged {state inst} {
  set name [$inst getName]
  return [expr {[dict exists $state $name] &&
                [dict get $state $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Only new and resized cells move in legalization: the others are locked
# around it.
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The nets of every new, resized or moved cell lose their wires, and so do
# those of the cells beside it in its row within reach (um): a new neighbour
# can take the access point that an untouched pin's wire lands on, and the
# router then stops with DRT-1231 on that pin. Returns the counts of changed
# cells, of cells whose nets were released, and of nets released.
proc eco_release_wires {block before reach} {
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} continue
    incr changed
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set near [$other getBBox]
      if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
        dict set touched [$other getName] $other
      }
    }
  }
  set released 0
  foreach other [dict values $touched] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr released
      }
    }
  }
  return [list $changed [dict size $touched] $released]
}

# Guides for the released nets, then detailed routing; an unrouted net
# stops the stage.
proc eco_route {drc_report} {
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 152 "the ECO left unrouted nets"
  }
}

# A database with no edit is passed on as it was read, dated now.
proc eco_pass_on {input output} {
  file copy -force $input $output
  file mtime $output [clock seconds]
}
