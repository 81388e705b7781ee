// ============================================================================
// flop_primitive.v
// Kit flop primitive for Verilator runs
// ============================================================================

// The kit's sequential tables become blocking assignments in Verilator, so a
// flop on a later branch of the clock tree takes its neighbour's new output
// in the same edge. This module replaces altos_dff with a nonblocking update,
// and the define keeps the kit's table out. It must be read before the cell
// models. The notifier and the unknown-clock input have no effect in a
// two-state simulation.
`define _udp_def_altos_dff_

module altos_dff (q, v, clk, d, xcr);
  output reg q;
  input      v;
  input      clk;
  input      d;
  input      xcr;

  always @(posedge clk)
    q <= d;
endmodule
