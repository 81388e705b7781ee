# ============================================================================
# idle_power.tcl
# Idle standard-cell power against the workload's
# ============================================================================

set limit_pct 15.0

proc fail_input {message} {
  puts "IDLE POWER FAIL: $message"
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

# Every input is checked before the long loads.
foreach name {POWER_LANE_NETLIST POWER_TOP_NETLIST POWER_LANE_SPEF POWER_TOP_SPEF POWER_SDC
              POWER_WORKLOAD POWER_IDLE} {
  input_file $name
}

# ---------------------------------------------------------------- libraries
# Typical corner, as for the sign-off power figure.
suppress_msg 1212
set nldm [setting POWER_PLATFORM]/lib/NLDM
set mended [setting POWER_LIBERTY]
foreach vt [setting POWER_VT] {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $mended/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# ---------------------------------------------------------------- design
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design acq_top
read_spef $::env(POWER_TOP_SPEF)
foreach lane [get_cells -filter "ref_name == acq_lane" *] {
  read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- power of one run
# Standard-cell power is the total less the SRAMs (macros) and pads, in mW.
proc cell_power {activity run} {
  read_saif -scope acq_top_tb/dut $activity
  file mkdir $::env(POWER_REPORTS)
  set report $::env(POWER_REPORTS)/$run.json
  report_power -format json -digits 6 > $report
  set in [open $report]
  set text [read $in]
  close $in
  foreach group {Macro Pad Total} {
    if {![regexp "\"$group\": \\{\[^\}\]*\"total\": (\[-+0-9.eE\]+)" $text -> watts]} {
      fail_input "no $group power in $report"
    }
    set power($group) [expr {1000.0 * $watts}]
  }
  set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
  puts [format "%-9s total %9.3f mW  SRAMs %8.3f mW  standard cells %9.3f mW" \
    $run $power(Total) $power(Macro) $cells]
  return $cells
}

set workload [cell_power $::env(POWER_WORKLOAD) workload]
set idle     [cell_power $::env(POWER_IDLE) idle]
if {$workload <= 0.0} {
  fail_input "workload power is $workload mW"
}
set ratio [expr {100.0 * $idle / $workload}]

set verdict [expr {$ratio > $limit_pct ? "FAIL" : "PASS"}]
puts [format "IDLE POWER %s: idle %.3f mW is %.1f%% of the workload's %.3f mW (limit %.0f%%)" \
  $verdict $idle $ratio $workload $limit_pct]
if {$verdict eq "FAIL"} {
  exit 1
}
