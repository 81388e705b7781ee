// ============================================================================
// acq_bin_accumulators.sv
// Systolic rotate-and-add chain for one pass of bins
// ============================================================================

module acq_bin_accumulators
  import acq_pkg::*;
(
  input  logic                                                 clk_core,
  // Not used when B is a multiple of 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [$clog2(NUM_PASSES)-1:0]                        pass,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]           sum_i,
  input  logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]           sum_q,
  input  logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]           scaled_sum,
  input  logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]           scaled_difference,
  output logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0]     correlation_i,
  output logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0]     correlation_q
);

  localparam int  BINS            = BINS_PER_CYCLE;
  localparam bit  QUARTER_BY_PASS = (BINS % 8) == 0;

  // Running sum width after segment k. A segment sum is at most 512 and a
  // rotated scaled copy at most 724 in magnitude.
  function automatic int stage_width(input int segment);
    return $clog2(512 + 724 * segment + 1) + 1;
  endfunction

  // ---------------------------------------------------------------- rotation indices
  // When the segment stage applies the quarter turn of the pass, every index
  // is that of pass 0 and is fixed. Otherwise the index is registered from
  // the pass, so that only a mux select and an inversion reach the loop.
  logic [1:0] select   [BINS][1:NUM_SEGMENTS-1];
  logic       negate_i [BINS][1:NUM_SEGMENTS-1];
  logic       negate_q [BINS][1:NUM_SEGMENTS-1];

  for (genvar b = 0; b < BINS; b++) begin : g_rotation
    for (genvar k = 1; k < NUM_SEGMENTS; k++) begin : g_segment
      if (QUARTER_BY_PASS) begin : g_fixed
        localparam logic [2:0] ROTATION = 3'((b * k + 2) >> 2);

        assign select[b][k]   = ROTATION[1:0];
        assign negate_i[b][k] = ROTATION[2];
        assign negate_q[b][k] = ROTATION[2] ^ ROTATION[1];
      end else begin : g_by_pass
        logic [2:0] rotation;

        assign rotation = 3'(((int'(pass) * BINS + b) * k + 2) >> 2);

        always_ff @(posedge clk_core) begin
          select[b][k]   <= rotation[1:0];
          negate_i[b][k] <= rotation[2];
          negate_q[b][k] <= rotation[2] ^ rotation[1];
        end
      end
    end
  end

  // ---------------------------------------------------------------- accumulator chain
  for (genvar b = 0; b < BINS; b++) begin : g_bin

    logic [CORRELATION_WIDTH-1:0] chain_i [NUM_SEGMENTS];
    logic [CORRELATION_WIDTH-1:0] chain_q [NUM_SEGMENTS];

    // Segment 0 is never rotated and is shared by every bin
    assign chain_i[0] = CORRELATION_WIDTH'(signed'(sum_i[0]));
    assign chain_q[0] = CORRELATION_WIDTH'(signed'(sum_q[0]));

    for (genvar k = 1; k < NUM_SEGMENTS; k++) begin : g_stage

      localparam int WIDTH = stage_width(k);

      logic [SEGMENT_WIDTH-1:0] even_i;
      logic [SEGMENT_WIDTH-1:0] even_q;
      logic [SEGMENT_WIDTH-1:0] odd_sum;
      logic [SEGMENT_WIDTH-1:0] odd_difference;
      logic [SEGMENT_WIDTH-1:0] operand_i;
      logic [SEGMENT_WIDTH-1:0] operand_q;
      logic [WIDTH-1:0]         running_i;
      logic [WIDTH-1:0]         running_q;

      assign even_i         = sum_i[k];
      assign even_q         = sum_q[k];
      assign odd_sum        = scaled_sum[k];
      assign odd_difference = scaled_difference[k];

      // Operand by rotation index (I rail, Q rail):
      // 0 (S.I, S.Q), 1 (U, V), 2 (S.Q, S.I), 3 (V, U)
      always_comb begin
        case (select[b][k])
          2'd0: begin
            operand_i = even_i;
            operand_q = even_q;
          end
          2'd1: begin
            operand_i = odd_sum;
            operand_q = odd_difference;
          end
          2'd2: begin
            operand_i = even_q;
            operand_q = even_i;
          end
          default: begin
            operand_i = odd_difference;
            operand_q = odd_sum;
          end
        endcase
      end

      // The loop path. A negated operand is added as its ones' complement
      // with the carry-in set.
      always_ff @(posedge clk_core) begin
        running_i <= WIDTH'(chain_i[k-1])
                   + (WIDTH'(signed'(operand_i)) ^ {WIDTH{negate_i[b][k]}})
                   + WIDTH'(negate_i[b][k]);
        running_q <= WIDTH'(chain_q[k-1])
                   + (WIDTH'(signed'(operand_q)) ^ {WIDTH{negate_q[b][k]}})
                   + WIDTH'(negate_q[b][k]);
      end

      assign chain_i[k] = CORRELATION_WIDTH'(signed'(running_i));
      assign chain_q[k] = CORRELATION_WIDTH'(signed'(running_q));

    end

    assign correlation_i[b] = chain_i[NUM_SEGMENTS-1];
    assign correlation_q[b] = chain_q[NUM_SEGMENTS-1];

  end

endmodule
