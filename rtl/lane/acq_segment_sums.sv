// ============================================================================
// acq_segment_sums.sv
// Despread segment sums and scaled copies
// ============================================================================

module acq_segment_sums
  import acq_pkg::*;
#(
  parameter int WINDOW_LENGTH = 64
) (
  input  logic                                         clk_core,
  input  logic [2*UW_SYMBOLS-1:0]                      uw,
  input  logic [$clog2(NUM_PASSES)-1:0]                pass,
  input  logic [WINDOW_LENGTH-1:0][15:0]               samples,
  output logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]   sum_i,
  output logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]   sum_q,
  output logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]   scaled_sum,
  output logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]   scaled_difference
);

  localparam int SEGMENT_SYMBOLS = UW_SYMBOLS / NUM_SEGMENTS;
  localparam int PAIR_WIDTH      = SAMPLE_WIDTH + 2;
  localparam int FIVE_WIDTH      = SEGMENT_WIDTH + 2;
  localparam int PRODUCT_WIDTH   = SEGMENT_WIDTH + 8;

  // With B a multiple of 8, pass p turns segment k by a further p*k*B/8
  // quarter turns in every bin. That turn is applied here, once per segment,
  // so that the accumulators keep fixed rotations.
  localparam bit QUARTER_BY_PASS = (BINS_PER_CYCLE % 8) == 0;

  for (genvar k = 0; k < NUM_SEGMENTS; k++) begin : g_segment

    logic [SEGMENT_SYMBOLS-1:0][SAMPLE_WIDTH-1:0] term_i;
    logic [SEGMENT_SYMBOLS-1:0][SAMPLE_WIDTH-1:0] term_q;
    logic [SEGMENT_SYMBOLS-1:0]                   negate_i;
    logic [SEGMENT_SYMBOLS-1:0]                   negate_q;
    logic signed [PAIR_WIDTH-1:0]                 pair_i [2];
    logic signed [PAIR_WIDTH-1:0]                 pair_q [2];
    logic signed [SEGMENT_WIDTH-1:0]              segment_i;
    logic signed [SEGMENT_WIDTH-1:0]              segment_q;
    logic signed [SEGMENT_WIDTH-1:0]              delayed_i;
    logic signed [SEGMENT_WIDTH-1:0]              delayed_q;

    // ---------------------------------------------------------------- despread
    // Segments 0 and 1 see the same hypothesis and each later segment one
    // hypothesis earlier than the one before, which is the skew of the
    // accumulator chain. A negated term is taken as its ones' complement and
    // the missing ones are added with the pair sum.
    for (genvar j = 0; j < SEGMENT_SYMBOLS; j++) begin : g_symbol
      localparam int TAP = (k == 0) ? 2 * j : 7 * k + 1 + 2 * j;

      logic [1:0]              code;
      logic [SAMPLE_WIDTH-1:0] in_i;
      logic [SAMPLE_WIDTH-1:0] in_q;

      assign code        = uw[2*(SEGMENT_SYMBOLS*k + j) +: 2];
      assign in_i        = samples[TAP][SAMPLE_WIDTH-1:0];
      assign in_q        = samples[TAP][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      assign negate_i[j] = code[1];
      assign negate_q[j] = code[1] ^ code[0];
      assign term_i[j]   = (code[0] ? in_q : in_i) ^ {SAMPLE_WIDTH{negate_i[j]}};
      assign term_q[j]   = (code[0] ? in_i : in_q) ^ {SAMPLE_WIDTH{negate_q[j]}};
    end

    // ---------------------------------------------------------------- pair sums
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      always_ff @(posedge clk_core) begin
        pair_i[pair] <= PAIR_WIDTH'(signed'(term_i[2*pair]))
                      + PAIR_WIDTH'(signed'(term_i[2*pair + 1]))
                      + PAIR_WIDTH'(negate_i[2*pair])
                      + PAIR_WIDTH'(negate_i[2*pair + 1]);
        pair_q[pair] <= PAIR_WIDTH'(signed'(term_q[2*pair]))
                      + PAIR_WIDTH'(signed'(term_q[2*pair + 1]))
                      + PAIR_WIDTH'(negate_q[2*pair])
                      + PAIR_WIDTH'(negate_q[2*pair + 1]);
      end
    end

    // ---------------------------------------------------------------- segment sum
    always_ff @(posedge clk_core) begin
      segment_i <= SEGMENT_WIDTH'(pair_i[0]) + SEGMENT_WIDTH'(pair_i[1]);
      segment_q <= SEGMENT_WIDTH'(pair_q[0]) + SEGMENT_WIDTH'(pair_q[1]);
    end

    if (k == 0) begin : g_first

      // Segment 0 is never rotated, so it only needs the delay
      logic signed [SEGMENT_WIDTH-1:0] early_i;
      logic signed [SEGMENT_WIDTH-1:0] early_q;
      logic signed [SEGMENT_WIDTH-1:0] aligned_i;
      logic signed [SEGMENT_WIDTH-1:0] aligned_q;

      always_ff @(posedge clk_core) begin
        early_i   <= segment_i;
        early_q   <= segment_q;
        delayed_i <= early_i;
        delayed_q <= early_q;
        aligned_i <= delayed_i;
        aligned_q <= delayed_q;
      end

      assign sum_i[k] = aligned_i;
      assign sum_q[k] = aligned_q;

    end else begin : g_rotated

      logic signed [FIVE_WIDTH-1:0]    five_i;
      logic signed [FIVE_WIDTH-1:0]    five_q;
      logic signed [PRODUCT_WIDTH-1:0] product_i;
      logic signed [PRODUCT_WIDTH-1:0] product_q;
      logic signed [SEGMENT_WIDTH-1:0] scaled_i;
      logic signed [SEGMENT_WIDTH-1:0] scaled_q;
      logic [1:0]                      quarter;
      logic signed [SEGMENT_WIDTH-1:0] aligned_i;
      logic signed [SEGMENT_WIDTH-1:0] aligned_q;
      logic signed [SEGMENT_WIDTH-1:0] rotated_sum;
      logic signed [SEGMENT_WIDTH-1:0] rotated_difference;

      // ---------------------------------------------------------------- scaled copy
      // 181 * S = 36 * (5 * S) + S, so that no stage adds more than three terms
      logic signed [SEGMENT_WIDTH-1:0] early_i;
      logic signed [SEGMENT_WIDTH-1:0] early_q;

      always_ff @(posedge clk_core) begin
        five_i  <= (FIVE_WIDTH'(segment_i) <<< 2) + FIVE_WIDTH'(segment_i);
        five_q  <= (FIVE_WIDTH'(segment_q) <<< 2) + FIVE_WIDTH'(segment_q);
        early_i <= segment_i;
        early_q <= segment_q;
      end

      assign product_i = (PRODUCT_WIDTH'(five_i) <<< 5)
                       + (PRODUCT_WIDTH'(five_i) <<< 2)
                       +  PRODUCT_WIDTH'(early_i);
      assign product_q = (PRODUCT_WIDTH'(five_q) <<< 5)
                       + (PRODUCT_WIDTH'(five_q) <<< 2)
                       +  PRODUCT_WIDTH'(early_q);

      always_ff @(posedge clk_core) begin
        scaled_i  <= SEGMENT_WIDTH'(product_i >>> 8);
        scaled_q  <= SEGMENT_WIDTH'(product_q >>> 8);
        delayed_i <= early_i;
        delayed_q <= early_q;
      end

      // ---------------------------------------------------------------- pass quarter turn
      always_ff @(posedge clk_core) begin
        quarter <= QUARTER_BY_PASS ? 2'(int'(pass) * k * (BINS_PER_CYCLE / 8)) : 2'd0;
      end

      // ---------------------------------------------------------------- operands
      // T.I + T.Q and T.Q - T.I, both turned by the pass quarter turn, are
      // formed once per segment and shared by every bin. They stay within
      // 724 in magnitude and fit the width of the segment sum.
      logic                            negate_s_i;
      logic                            negate_s_q;
      logic                            negate_t_i_in_i;
      logic                            negate_t_q_in_i;
      logic                            negate_t_i_in_q;
      logic                            negate_t_q_in_q;
      logic signed [SEGMENT_WIDTH-1:0] turned_i;
      logic signed [SEGMENT_WIDTH-1:0] turned_q;

      // Quarter turns back: 0 (I, Q), 1 (Q, -I), 2 (-I, -Q), 3 (-Q, I)
      assign negate_s_i      = quarter[1];
      assign negate_s_q      = quarter[1] ^ quarter[0];
      assign turned_i        = quarter[0] ? delayed_q : delayed_i;
      assign turned_q        = quarter[0] ? delayed_i : delayed_q;

      // Signs of T.I and T.Q in each rail of the turned pair (U, V)
      assign negate_t_i_in_i = quarter[1] ^ quarter[0];
      assign negate_t_q_in_i = quarter[1];
      assign negate_t_i_in_q = ~quarter[1];
      assign negate_t_q_in_q = quarter[1] ^ quarter[0];

      always_ff @(posedge clk_core) begin
        aligned_i          <= (turned_i ^ {SEGMENT_WIDTH{negate_s_i}})
                            + SEGMENT_WIDTH'(negate_s_i);
        aligned_q          <= (turned_q ^ {SEGMENT_WIDTH{negate_s_q}})
                            + SEGMENT_WIDTH'(negate_s_q);
        rotated_sum        <= (scaled_i ^ {SEGMENT_WIDTH{negate_t_i_in_i}})
                            + (scaled_q ^ {SEGMENT_WIDTH{negate_t_q_in_i}})
                            + SEGMENT_WIDTH'(negate_t_i_in_i)
                            + SEGMENT_WIDTH'(negate_t_q_in_i);
        rotated_difference <= (scaled_i ^ {SEGMENT_WIDTH{negate_t_i_in_q}})
                            + (scaled_q ^ {SEGMENT_WIDTH{negate_t_q_in_q}})
                            + SEGMENT_WIDTH'(negate_t_i_in_q)
                            + SEGMENT_WIDTH'(negate_t_q_in_q);
      end

      assign sum_i[k]             = aligned_i;
      assign sum_q[k]             = aligned_q;
      assign scaled_sum[k]        = rotated_sum;
      assign scaled_difference[k] = rotated_difference;

    end

  end

endmodule
