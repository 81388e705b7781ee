// ============================================================================
// acq_column_select.sv
// One lane column's stage of a selection chain
// ============================================================================

module acq_column_select #(
  parameter int WIDTH = 1
)
(
  input  logic [1:0]            select,
  input  logic [1:0][WIDTH-1:0] data,
  input  logic [WIDTH-1:0]      chain_in,
  output logic [WIDTH-1:0]      chain_out
);

  // The selects are one-hot across the whole chain, so an AND-OR is enough.
  assign chain_out = chain_in | ({WIDTH{select[0]}} & data[0]) | ({WIDTH{select[1]}} & data[1]);

endmodule
