# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after the tree
# ============================================================================

# ---------------------------------------------------------------- libraries
# After the tree, each stage times one mode at the slow and fast corners,
# so that hold is repaired at both.
proc corner_liberty_files {corner} {
  set nldm $::env(FLOW_PLATFORM)/lib/NLDM
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    lappend files $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::env(FLOW_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# With extracted parasitics given, they are read ahead of the SDC, so that
# the port budgets' reference registers are chosen from routed arrivals, as
# sign-off chooses them.
proc open_corners {database sdc corners {spef ""}} {
  suppress_message STA 1212
  # The FF views of a few XOR and half-adder cells name their arcs apart
  # from the SS views, which OpenSTA reports once for each arc.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc $sdc
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

# Worst and total setup slack and worst hold slack of each clock at each
# corner, in ps.
proc report_corner_slacks {clocks file} {
  set out [open $file w]
  puts $out [format "%-6s %-10s %10s %12s %10s" corner clock wns tns hold]
  foreach corner [sta::scenes] {
    foreach clock $clocks {
      set worst [lindex [find_timing_paths -path_delay max -scenes $corner -path_group $clock -group_path_count 1] 0]
      set wns [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
      set tns 0.0
      foreach path [find_timing_paths -path_delay max -scenes $corner -path_group $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set hold [lindex [find_timing_paths -path_delay min -scenes $corner -path_group $clock -group_path_count 1] 0]
      set hold_slack [expr {$hold eq "" ? 0.0 : [get_property $hold slack]}]
      puts $out [format "%-6s %-10s %10.1f %12.1f %10.1f" $corner $clock $wns $tns $hold_slack]
    }
  }
  close $out
  puts [exec cat $file]
}

proc report_clock_trees {file} {
  set out [open $file w]
  close $out
  foreach corner [sta::scenes] {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
  }
}
