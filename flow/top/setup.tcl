# ============================================================================
# setup.tcl
# Top-level libraries, stage start and design queries
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/corners.tcl

# ---------------------------------------------------------------- libraries

proc read_top_libraries {} {
  read_corner_libraries SS
  read_liberty $::env(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib
  read_liberty $::env(LANE_VIEWS)/acq_lane_SS.lib
}

proc read_top_lefs {} {
  set lef $::env(FLOW_PLATFORM)/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $lef/fakeram_256x128.lef
  read_lef $::env(LANE_VIEWS)/acq_lane.lef
}

# Each corner reads its own lane view. The SRAM has a typical view alone,
# which both corners share under the derates of the constraints.
# Extracted parasitics, where given, are read ahead of the SDC, as in
# open_corners.
proc open_top_corners {database sdc corners {spef ""}} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $::env(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $::env(LANE_VIEWS)/acq_lane_$corner.lib
  }
  read_db $database
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc $sdc
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set_clock_wire_estimate
  set_dont_use $::env(FLOW_DONT_USE)
}

proc open_top_stage {database} {
  read_top_libraries
  read_db $database
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set_clock_wire_estimate
  set_dont_use $::env(FLOW_DONT_USE)
}

# The platform's clock wire estimate is 51 ohm/um. Runs top-16 and top-17
# estimated every clock net on M6 (12 ohm/um), and their register trees then
# routed on all layers from M2 to M7: in run top-17, 17% of their length on
# M2 and 29% on M3, where a micron has three to four times M6's resistance.
# The extracted top registers came 55 ps after the tree's estimate on
# average. The register trees are now estimated with the length-weighted
# resistance and capacitance of that routed mix (TOP_CLOCK_WIRE_RC, in
# kohm/um and fF/um, from scripts/clock_wire_mix.py on run top-17's routed
# design), which puts top-17's tree at 550 to 671 ps (mean 611) against 551
# to 764 ps (mean 604) extracted. The trunk and H-tree nets, on the wide
# rule, get their own estimate (assign_trunk_wire_delays).
proc set_clock_wire_estimate {} {
  lassign $::env(TOP_CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# The trunk and H-tree nets carry the clock_trunk rule: M6 at 0.16 um and M7
# at its minimum width. Their estimate scales M6's resistance by the ratio
# of the widths, keeps M7's, and keeps each layer's capacitance per micron
# (the wider wire's area capacitance against the double spacing's lower
# coupling is not modelled). Each wire delay of those nets, from the driver
# to a load, is taken with that estimate and assigned to the net arc, and
# the other clock nets return to set_clock_wire_estimate. Without this the
# lane pins read 338 ps in the estimate of the register trees, 256 ps with
# the rule's own (run top-17's tree), and the top registers were balanced
# to a target 70 ps late. The assigned delays hold until the session ends;
# a stage that changes a trunk net calls this again.
proc trunk_rule_nets {block} {
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    return {}
  }
  set nets {}
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

proc set_trunk_wire_estimate {block} {
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  # The platform gives every corner the same layer values.
  set scene [sta::find_scene [lindex [sta::scenes] 0]]
  set values {}
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    set ratio [expr {$layer_rule eq "NULL" ? 1.0 : double([$layer getWidth]) / [$layer_rule getWidth]}]
    # The estimator holds ohm/m and F/m; set_wire_rc takes kohm/um and fF/um.
    dict set values [$layer getDirection] \
      [list [expr {[est::layer_resistance $layer $scene] * $ratio * 1e-9}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  }
  if {[dict size $values] != 2} {
    utl::error FLW 314 "M6 and M7 do not run in two directions"
  }
  lassign [dict get $values HORIZONTAL] h_resistance h_capacitance
  lassign [dict get $values VERTICAL] v_resistance v_capacitance
  set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
}

proc assign_trunk_wire_delays {block} {
  set nets [trunk_rule_nets $block]
  if {![llength $nets]} {
    return 0
  }
  set_trunk_wire_estimate $block
  estimate_parasitics -placement
  set arcs {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 316 "trunk rule net [$net getName] has no driver"
      }
      set driver [sta::find_pin [[lindex $bterms 0] getName]]
    }
    set driver_arrival [get_property $driver arrival_max_rise]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set delay [expr {[get_property $load arrival_max_rise] - $driver_arrival}]
      lappend arcs [list $driver $load [expr {max($delay, 0.0)}]]
    }
  }
  set_clock_wire_estimate
  estimate_parasitics -placement
  # A wire delay is taken as the same at every corner, since the estimate's
  # layer values are.
  foreach arc $arcs {
    lassign $arc from to delay
    foreach scene [sta::scenes] {
      set_assigned_delay -net -scene $scene -from $from -to $to $delay
    }
  }
  utl::info FLW 315 [format "%d wire delays of %d trunk rule nets assigned, %.1f to %.1f ps" [llength $arcs] \
    [llength $nets] [tcl::mathfunc::min {*}[lmap arc $arcs {lindex $arc 2}]] [tcl::mathfunc::max {*}[lmap arc $arcs {lindex $arc 2}]]]
  return [llength $arcs]
}

# ---------------------------------------------------------------- design objects

proc microns {length} {
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lane i and SRAM k (slot k) carry their number as the first index in their
# instance names.
proc macro_instances {master_name} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set instances [lindex [regexp -all -inline {\d+} [$inst getName]] 0] $inst
    }
  }
  return $instances
}

proc lane_instances {} {
  return [macro_instances acq_lane]
}

proc sram_instances {} {
  return [macro_instances fakeram_256x128]
}

# The fences hold the pair logic through placement. From the clock tree on,
# the added buffers and the fenced cells crowded some channels beyond what
# the legalizer could place (DPL-0017), so the fences are dissolved and the
# cells keep their places.
proc release_pair_fences {block} {
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Buffers added by repair or the clock tree join no fence. Those standing in a
# pair channel join its fence, so that legalization keeps them beside their
# loads.
proc join_pair_fences {block} {
  foreach region [$block getRegions] {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $inst
      }
    }
  }
}
