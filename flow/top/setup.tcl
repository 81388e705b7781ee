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

# With the repair on the global routes off (TOP_GRT_REPAIR = 0), the
# repair and hold stages on the global routes pass their input on
# unchanged, and the session ends. eco_pass_on comes from eco.tcl.
proc pass_on_without_grt_repair {} {
  if {!$::env(TOP_GRT_REPAIR)} {
    utl::info FLW 334 "global-route repair off, [file tail $::env(STAGE_INPUT)] passed on"
    eco_pass_on $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    exit
  }
}

proc open_top_stage {database} {
  read_top_libraries
  read_db $database
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set_clock_wire_estimate
  set_dont_use $::env(FLOW_DONT_USE)
}

# The platform's clock wire estimate is 51 ohm/um. The register trees route
# on every layer from M2 to M7, and most of their length on M2 and M3, so
# they are estimated with the length-weighted resistance and capacitance of
# a routed design's clock nets (TOP_CLOCK_WIRE_RC, in kohm/um and fF/um,
# from scripts/clock_wire_mix.py). The nets on the trunk rule get their own
# arcs (assign_trunk_wire_delays).
proc set_clock_wire_estimate {} {
  lassign $::env(TOP_CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# The trunk and H-tree nets carry the clock_trunk rule: M6 at 0.16 um and M7
# at its minimum width. Their estimate scales M6's resistance by the ratio
# of the widths, keeps M7's, and keeps each layer's capacitance per micron
# (the wider wire's area capacitance against the double spacing's lower
# coupling is not modelled). With that estimate loaded, the delays of the
# nets' wire arcs and of their drivers' cell arcs, for each corner, and the
# slews at their loads are read, and then assigned while every other clock
# net returns to set_clock_wire_estimate. A driver's delay depends on the
# resistance behind its load, so it is assigned too. The arcs are read
# without derates, which apply again to the assigned values. report_slews
# gives the slews over all corners, so each corner takes the fastest as its
# early slew and the slowest as its late one. Nets that a later step adds or
# changes keep the register trees' estimate until the next call, so the
# tree stage calls it before each measurement.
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

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Per corner, in the order of the corners, the early and late delay of each
# output edge of the arcs between two pins.
proc edge_delays {from to} {
  set delays {}
  foreach line [split [captured [list report_edges -from $from -to $to]] "\n"] {
    if {[regexp {^\s*([\^v])\s*->\s*([\^v])\s+([-0-9.:]+)\s*$} $line -> from_edge to_edge values]} {
      set values [split $values :]
      if {[llength $values] != 2 * [llength [sta::scenes]]} {
        utl::error FLW 318 "report_edges gave '$line' for [llength [sta::scenes]] corners"
      }
      lappend delays [expr {$to_edge eq "^" ? "rise" : "fall"}] $values
    }
  }
  return $delays
}

proc pin_slews {pin} {
  set line [string trim [captured [list report_slews $pin]]]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)$} $line -> rise_min rise_max fall_min fall_max]} {
    utl::error FLW 320 "report_slews gave '$line'"
  }
  return [list rise [list $rise_min $rise_max] fall [list $fall_min $fall_max]]
}

proc assign_trunk_wire_delays {block} {
  set nets [trunk_rule_nets $block]
  if {![llength $nets]} {
    return 0
  }
  sta::remove_delay_slew_annotations
  set_trunk_wire_estimate $block
  estimate_parasitics -placement
  set arcs {}
  set slews {}
  set disabled 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set driver [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        foreach input [$inst getITerms] {
          set input_net [$input getNet]
          if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
            # A clock input that the mode's constants disable has no arc.
            set from [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
            set delays [edge_delays $from $driver]
            if {[llength $delays]} {
              lappend arcs [list -cell $from $driver $delays]
            } else {
              incr disabled
            }
          }
        }
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 316 "trunk rule net [$net getName] has no driver"
      }
      set driver [sta::find_pin [[lindex $bterms 0] getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set delays [edge_delays $driver $load]
      if {![llength $delays]} {
        utl::error FLW 319 "no wire arc from [get_full_name $driver] to [get_full_name $load]"
      }
      lappend arcs [list -net $driver $load $delays]
      lappend slews [list $load [pin_slews $load]]
    }
  }
  set_clock_wire_estimate
  estimate_parasitics -placement

  set scenes [sta::scenes]
  set wire_delays {}
  foreach arc $arcs {
    lassign $arc kind from to delays
    foreach {edge values} $delays {
      set index 0
      foreach scene $scenes {
        set early [lindex $values $index]
        set late [lindex $values [expr {$index + 1}]]
        set_assigned_delay $kind -$edge -scene $scene -min -from $from -to $to $early
        set_assigned_delay $kind -$edge -scene $scene -max -from $from -to $to $late
        incr index 2
        if {$kind eq "-net" && $edge eq "rise"} {
          lappend wire_delays $late
        }
      }
    }
  }
  foreach entry $slews {
    lassign $entry pin values
    foreach {edge pair} $values {
      lassign $pair early late
      foreach scene $scenes {
        set_assigned_transition -$edge -scene $scene -min $early $pin
        set_assigned_transition -$edge -scene $scene -max $late $pin
      }
    }
  }
  utl::info FLW 315 [format "%d arcs and %d slews of %d trunk rule nets assigned, %d disabled cell arcs, wire delays %.1f to %.1f ps" \
    [llength $arcs] [llength $slews] [llength $nets] $disabled [tcl::mathfunc::min {*}$wire_delays] [tcl::mathfunc::max {*}$wire_delays]]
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

# ---------------------------------------------------------------- routed ECO sessions
# Opens the routed top for an ECO session from the stage's environment
# (ECO_SDC, ECO_CORNERS, ECO_SPEF) and reports its slacks before any change.
# The parasitics were extracted in a session of their own, because
# extraction drops the router's patches from the database. They are read
# ahead of the SDC, so that the port budgets' reference registers are chosen
# from routed arrivals, as sign-off chooses them. Returns the block, the
# clock names, the reports folder and the stage name.
proc open_eco_session {} {
  set ::clock_tree_built 1
  set reports $::env(STAGE_REPORTS)
  file mkdir $reports
  set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
  open_top_corners $::env(STAGE_INPUT) $::env(ECO_SDC) $::env(ECO_CORNERS) $::env(ECO_SPEF)
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  report_corner_slacks $clocks $reports/${stage}_before.rpt
  return [list [ord::get_db_block] $clocks $reports $stage]
}

# Names of the nets that have a wire, in the block's order.
proc wired_nets {block} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  return $wired
}
