// ============================================================================
// acq_sample_window.sv
// Correlator sample window, one sample shift per cycle
// ============================================================================

module acq_sample_window #(
  parameter int LENGTH = 64
) (
  input  logic                    clk_core,
  input  logic                    load,
  input  logic [127:0]            word,
  output logic [LENGTH-1:0][15:0] samples
);

  localparam int WORD_SAMPLES = 8;
  localparam int TAIL         = LENGTH - WORD_SAMPLES;

  // The top eight positions take a whole slot word at once and then shift
  // it down with the rest. The load comes every eight cycles, so a position
  // at or below TAIL always holds a sample of the stream.
  always_ff @(posedge clk_core) begin
    for (int position = 0; position < TAIL; position++) begin
      samples[position] <= samples[position + 1];
    end

    for (int field = 0; field < WORD_SAMPLES; field++) begin
      if (load) begin
        samples[TAIL + field] <= word[16*field +: 16];
      end else if (field < WORD_SAMPLES - 1) begin
        samples[TAIL + field] <= samples[TAIL + field + 1];
      end
    end
  end

endmodule
