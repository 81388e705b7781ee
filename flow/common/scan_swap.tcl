# ============================================================================
# scan_swap.tcl
# Scan flop swap and clock gate test enables
# ============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]

set scan_enable [port_net $block scan_en]
set swapped [swap_scan_flops $block $scan_enable]
set joined [join_clock_gate_test_enables $block $scan_enable]
set removed [remove_idle_ties $block]
utl::info FLW 120 "$swapped flops swapped to scan, $joined clock gate test enables joined, $removed ties removed"

# ---------------------------------------------------------------- ties
# The remaining constants get a tie cell each, beside their loads.
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_R/H]

save_stage $::env(STAGE_OUTPUT)
