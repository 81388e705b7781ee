# ============================================================================
# detail_place.tcl
# Top legal placement and placed timing reports
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_top_stage $::env(STAGE_INPUT)

# ---------------------------------------------------------------- legalize

# Repair puts buffers along long wires, some of them over an SRAM column.
# The nearest free row can lie 45 um away across the column's SRAMs and
# fenced channels, beyond the default search.
set block [ord::get_db_block]
join_pair_fences $block
detailed_placement -max_displacement 50

# Legalizing moves some drivers away from their loads, so the electrical
# repair runs once more on the legal placement.
estimate_parasitics -placement
repair_design
join_pair_fences $block
detailed_placement -max_displacement 50
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- timing

estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_slacks {clk_core clk_half clk_qtr} $reports/clock_slacks.rpt
report_design_area

save_stage $::env(STAGE_OUTPUT)
