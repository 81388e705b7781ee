# ============================================================================
# flat_timing.tcl
# Setup and hold of the top with its eight lanes
# ============================================================================

proc fail_input {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_input "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set file [setting $name]
  if {![file exists $file]} {
    fail_input "missing input $file ($name)"
  }
  return $file
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]

# ---------------------------------------------------------------- libraries
# One corner a session, so that generated clocks take that corner's latency.
# The sequential Liberty is the flow's mended copy, in which a clock gate held
# open still passes its rising edge.
suppress_msg 1212
set nldm [setting FLAT_PLATFORM]/lib/NLDM
set mended [setting FLAT_LIBERTY]
foreach vt [setting FLAT_VT] {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set sequential $mended/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file exists $sequential]} {
    fail_input "missing input $sequential"
  }
  read_liberty $sequential
}
read_liberty $nldm/fakeram_256x128.lib

# ---------------------------------------------------------------- netlists and parasitics
read_verilog [input_file FLAT_LANE_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design acq_top

set lanes [get_cells -filter "ref_name == acq_lane" *]
if {[llength $lanes] != 8} {
  fail_input "the top holds [llength $lanes] lane instances, not 8"
}

read_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# ---------------------------------------------------------------- constraints
# The port budgets take their reference register from propagated arrivals,
# which the SDC uses only once the tree is declared built. Read without it,
# every budget stood at the ideal clock edge.
set ::clock_tree_built 1
read_sdc [input_file FLAT_SDC]

# The top's SDC places the divided clocks on its own gates. Each lane divides
# clk_core again with gates of its own, in phase with the top's, so the flat
# clocks take in the lane gates too. Redefining a clock drops its
# uncertainty, which is set again to the SDC's values.
if {$mode eq "func"} {
  set half_gates [get_pins {u_clocks/u_half_gate/u_icg/GCLK */u_clocks/u_half_gate/u_icg/GCLK}]
  set qtr_gates  [get_pins {u_clocks/u_qtr_gate/u_icg/GCLK */u_clocks/u_qtr_gate/u_icg/GCLK}]
  if {[llength $half_gates] != 9 || [llength $qtr_gates] != 9} {
    fail_input "expected 9 half and 9 qtr divider gates, found [llength $half_gates] and [llength $qtr_gates]"
  }
  create_generated_clock -name clk_half -combinational -source [get_ports clk_core] \
    -master_clock clk_core -edges {1 2 5} $half_gates
  create_generated_clock -name clk_qtr -combinational -source [get_ports clk_core] \
    -master_clock clk_core -edges {1 2 9} $qtr_gates
  set_clock_uncertainty -setup 60  [get_clocks clk_half]
  set_clock_uncertainty -hold  10  [get_clocks clk_half]
  set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
  set_clock_uncertainty -hold  10  [get_clocks clk_qtr]
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- planted fault
# FLAT_FAULT=lane adds 300 ps to the root gate of the first lane, so that the
# skew and insertion checks can be seen to fail.
if {[info exists ::env(FLAT_FAULT)] && $::env(FLAT_FAULT) eq "lane"} {
  set root_gate [get_full_name [lindex $lanes 0]]/u_clocks/u_root_gate/u_icg
  set_assigned_delay -cell -from [get_pins $root_gate/CLK] -to [get_pins $root_gate/GCLK] 300
  puts "note 300 ps added to $root_gate"
}

# ---------------------------------------------------------------- slack per clock
# Worst setup and hold slack, and total negative setup slack, of the paths
# that each clock captures, in ps. A search frees the paths of the one before,
# so each is read at once.
set results {}
set failed 0
puts [format "%-10s %10s %12s %10s" clock setup tns hold]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  set setup_slack ""
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
    set setup_slack [get_property $path slack]
  }
  set hold_slack ""
  foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] {
    set hold_slack [get_property $path slack]
  }
  if {$setup_slack eq "" || $hold_slack eq ""} {
    puts "FLAT FAIL $mode $corner: no timed path captured by $clock"
    exit 1
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "%-10s %10.1f %12.1f %10.1f" $clock $setup_slack $tns $hold_slack]
  lappend results [format "%s %.0f/%.0f ps" $clock $setup_slack $hold_slack]
  if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    incr failed
  }
}

set report [setting FLAT_REPORT]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "FLAT $verdict $mode $corner: setup/hold slack [join $results {, }]"

# ---------------------------------------------------------------- skew and insertion
set clock_failed 0
if {$mode eq "func"} {
  source [file dirname [info script]]/clock_skew.tcl
}
if {$failed || $clock_failed} {
  exit 1
}
