# ============================================================================
# synth.tcl
# Stock ORFS synthesis with clock gates on register enables
# ============================================================================

# Yosys -import leaves alone a command name that Tcl already knows, so this
# procedure stands in for the stock flow's dfflibmap call. Enables become
# clock gates while the flops are still generic, and the gate's test enable
# stays tied low until the scan stage connects it.
proc dfflibmap {args} {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
