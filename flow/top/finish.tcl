# ============================================================================
# finish.tcl
# Top fill, final database, netlist, DEF and parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_tree.tcl
set ::clock_tree_built 1
open_top_corners $::env(STAGE_INPUT) $::env(FLOW_SDC) {SS FF}
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# ---------------------------------------------------------------- fill
# Plain fillers of each threshold in use, because a gap takes the implant
# of the cells beside it. Decap cells placed after routing can break
# spacing to the wires over them.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  set flavour [dict get {RVT R LVT L SLVT SL} $vt]
  foreach cell $::env(TOP_FILL_CELLS) {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- final views
# The database and DEF are written before extraction, which drops the
# router's patches.
set final [file rootname $::env(STAGE_OUTPUT)]
save_stage $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final.spef
}

# ---------------------------------------------------------------- reports
# Hold in this two-corner session reads the divided clocks late at the fast
# corner. The sign-off figures come from one session a mode and corner.
report_corner_slacks {clk_core clk_half clk_qtr} $reports/final_slacks.rpt
report_clock_trees $reports/final_clocks.rpt
report_top_latency $reports/final_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
