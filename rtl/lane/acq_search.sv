// ============================================================================
// acq_search.sv
// Unique-word search over timing and frequency
// ============================================================================

module acq_search
  import acq_pkg::*;
(
  input  logic         clk_core,
  // The search is clocked by clk_core alone. Its requests and words cross
  // through the lane's clk_qtr read registers, so these two are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         clk_qtr,
  input  logic         rst_core_n,
  input  logic         rst_qtr_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         start,
  input  logic [63:0]  uw,
  input  logic [13:0]  threshold,
  output logic         rd_request,
  output logic [7:0]   rd_address,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         done,
  output logic         detected,
  output logic [13:0]  peak,
  output logic [8:0]   timing,
  output logic [4:0]   bin
);

  localparam int WINDOW_LENGTH   = 64;
  localparam int WORD_SAMPLES    = 8;
  localparam int PASS_CYCLES     = NUM_HYPOTHESES + UW_SPAN;
  localparam int PASS_WORDS      = PASS_CYCLES / WORD_SAMPLES;
  localparam int SEARCH_CYCLES   = NUM_PASSES * PASS_CYCLES;
  localparam int PASS_WIDTH      = $clog2(NUM_PASSES);
  localparam int CYCLE_WIDTH     = $clog2(PASS_CYCLES);
  localparam int STREAM_WIDTH    = $clog2(SEARCH_CYCLES);
  localparam int WORD_INDEX_WIDTH = $clog2(PASS_WORDS);

  // Cycles from the load of word 0 to the first hypothesis at the end of the
  // accumulator chain: the window tail, the five segment stages and seven
  // accumulators.
  localparam int CHAIN_DELAY     = (WINDOW_LENGTH - WORD_SAMPLES) + 5 + (NUM_SEGMENTS - 1);

  // Hypothesis at the end of the chain when the next pass is taken
  localparam int ADVANCE_CYCLE   = NUM_HYPOTHESES + 24;

  // Request spacing and hold in clk_core cycles
  localparam int REQUEST_PERIOD  = 8;
  localparam int REQUEST_HOLD    = 4;

  // ---------------------------------------------------------------- start and result
  logic                        busy;
  logic                        accept;
  logic                        finished;
  logic [2*UW_SYMBOLS-1:0]     uw_held;
  logic [METRIC_WIDTH-1:0]     threshold_held;

  assign accept = start && !busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      detected <= 1'b0;
    end else if (accept) begin
      busy     <= 1'b1;
      done     <= 1'b0;
      detected <= 1'b0;
    end else if (finished) begin
      busy     <= 1'b0;
      done     <= 1'b1;
      detected <= peak >= threshold_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      uw_held        <= uw;
      threshold_held <= threshold;
    end
  end

  // ---------------------------------------------------------------- read requests
  // A request is held for four clk_core cycles, so exactly one clk_qtr edge
  // takes it whatever the phase. Requests leave every eight cycles, the rate
  // at which the window uses the words.
  logic                       requesting;
  logic [2:0]                 request_phase;
  logic [WORD_INDEX_WIDTH-1:0] request_word;
  logic [PASS_WIDTH-1:0]      request_pass;
  logic                       request_last;

  assign request_last = request_word == WORD_INDEX_WIDTH'(PASS_WORDS - 1)
                        && request_pass == PASS_WIDTH'(NUM_PASSES - 1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      requesting    <= 1'b0;
      request_phase <= '0;
      request_word  <= '0;
      request_pass  <= '0;
      rd_request    <= 1'b0;
    end else if (accept) begin
      requesting    <= 1'b1;
      request_phase <= '0;
      request_word  <= '0;
      request_pass  <= '0;
      rd_request    <= 1'b1;
    end else if (requesting) begin
      request_phase <= request_phase + 1'b1;
      if (request_phase == 3'(REQUEST_HOLD - 1)) begin
        rd_request <= 1'b0;
      end
      if (request_phase == 3'(REQUEST_PERIOD - 1)) begin
        if (request_last) begin
          requesting <= 1'b0;
        end else begin
          rd_request <= 1'b1;
          if (request_word == WORD_INDEX_WIDTH'(PASS_WORDS - 1)) begin
            request_word <= '0;
            request_pass <= request_pass + 1'b1;
          end else begin
            request_word <= request_word + 1'b1;
          end
        end
      end
    end
  end

  assign rd_address = 8'(request_word);

  // ---------------------------------------------------------------- word stream
  // word_data comes straight from the lane's clk_qtr input register and is
  // held for a whole clk_qtr period. Word 0 is loaded in the first cycle that
  // word_valid is seen, and every later word eight cycles after the one
  // before, which keeps the load one cycle after the word arrives.
  logic                    waiting;
  logic                    streaming;
  logic [STREAM_WIDTH-1:0] stream_cycle;
  logic                    load;
  logic                    stream_end;

  assign stream_end = stream_cycle == STREAM_WIDTH'(SEARCH_CYCLES - WORD_SAMPLES - 1);
  assign load       = (waiting && word_valid)
                      || (streaming && stream_cycle[2:0] == 3'(WORD_SAMPLES - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      waiting      <= 1'b0;
      streaming    <= 1'b0;
      stream_cycle <= '0;
    end else if (accept) begin
      waiting      <= 1'b1;
      streaming    <= 1'b0;
      stream_cycle <= '0;
    end else if (waiting) begin
      if (word_valid) begin
        waiting   <= 1'b0;
        streaming <= 1'b1;
      end
    end else if (streaming) begin
      stream_cycle <= stream_cycle + 1'b1;
      if (stream_end) begin
        streaming <= 1'b0;
      end
    end
  end

  // From a random power-up state, rst_core_n and streaming may read 1 before
  // any reset has reached them, so simulation checks the word only after a
  // reset. Scan shift clocks the search with arbitrary data, so test mode
  // disarms the check until the reset that follows it. Synthesis reads the
  // check as it stood when the lane was implemented, which keeps the lane's
  // netlist unchanged and leaves test_mode without a load there.
`ifdef SYNTHESIS
  always_ff @(posedge clk_core) begin
    if (rst_core_n && streaming && load) begin
      assert (word_valid);
    end
  end
`else
  logic check_armed;
  initial check_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (test_mode) begin
      check_armed <= 1'b0;
    end else if (!rst_core_n) begin
      check_armed <= 1'b1;
    end
    if (check_armed && !test_mode && rst_core_n && streaming && load) begin
      word_check : assert (word_valid);
    end
  end
`endif

  // ---------------------------------------------------------------- chain output
  // Hypothesis and pass of the correlations at the end of the chain
  logic                    active;
  logic [CYCLE_WIDTH-1:0]  hypothesis;
  logic [PASS_WIDTH-1:0]   pass;
  logic [BIN_WIDTH-1:0]    bin_base;
  logic                    last_pass;
  logic                    pass_end;
  logic                    last;

  assign last_pass = pass == PASS_WIDTH'(NUM_PASSES - 1);
  assign pass_end  = hypothesis == CYCLE_WIDTH'(PASS_CYCLES - 1);
  assign last      = active && last_pass && hypothesis == CYCLE_WIDTH'(NUM_HYPOTHESES - 1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || accept) begin
      active     <= 1'b0;
      hypothesis <= '0;
      pass       <= '0;
      bin_base   <= '0;
    end else if (streaming && stream_cycle == STREAM_WIDTH'(CHAIN_DELAY - 1)) begin
      active     <= 1'b1;
    end else if (active) begin
      if (last) begin
        active <= 1'b0;
      end
      if (pass_end) begin
        hypothesis <= '0;
        pass       <= pass + 1'b1;
        bin_base   <= bin_base + BIN_WIDTH'(BINS_PER_CYCLE);
      end else begin
        hypothesis <= hypothesis + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- rotation pass
  // Bins of the next pass are taken while every stage from the segment
  // sums to the end of the chain holds hypotheses between 512 and 575.
  logic [PASS_WIDTH-1:0] rotation_pass;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || accept) begin
      rotation_pass <= '0;
    end else if (active && !last_pass && hypothesis == CYCLE_WIDTH'(ADVANCE_CYCLE)) begin
      rotation_pass <= rotation_pass + 1'b1;
    end
  end

  // ---------------------------------------------------------------- datapath
  logic [WINDOW_LENGTH-1:0][15:0]                       samples;
  logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]           sum_i;
  logic [NUM_SEGMENTS-1:0][SEGMENT_WIDTH-1:0]           sum_q;
  logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]           scaled_sum;
  logic [NUM_SEGMENTS-1:1][SEGMENT_WIDTH-1:0]           scaled_difference;
  logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0]     correlation_i;
  logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0]     correlation_q;

  acq_sample_window #(
    .LENGTH (WINDOW_LENGTH)
  ) u_window (
    .clk_core (clk_core),
    .load     (load),
    .word     (word_data),
    .samples  (samples)
  );

  acq_segment_sums #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_segments (
    .clk_core          (clk_core),
    .uw                (uw_held),
    .pass              (rotation_pass),
    .samples           (samples),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .scaled_sum        (scaled_sum),
    .scaled_difference (scaled_difference)
  );

  acq_bin_accumulators u_accumulators (
    .clk_core          (clk_core),
    .pass              (rotation_pass),
    .sum_i             (sum_i),
    .sum_q             (sum_q),
    .scaled_sum        (scaled_sum),
    .scaled_difference (scaled_difference),
    .correlation_i     (correlation_i),
    .correlation_q     (correlation_q)
  );

  acq_peak_select u_peak (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clear                (accept),
    .candidate_valid      (active && hypothesis < CYCLE_WIDTH'(NUM_HYPOTHESES)),
    .candidate_last       (last),
    .candidate_last_pass  (last_pass),
    .candidate_hypothesis (TIMING_WIDTH'(hypothesis)),
    .candidate_bin_base   (bin_base),
    .correlation_i        (correlation_i),
    .correlation_q        (correlation_q),
    .finished             (finished),
    .peak                 (peak),
    .timing               (timing),
    .bin                  (bin)
  );

endmodule
