// ============================================================================
// acq_lane_control.sv
// Burst sequence, command and status ports
// ============================================================================

module acq_lane_control (
  input  logic        clk_half,
  input  logic        half_reset_n,
  input  logic        clk_search,
  input  logic        core_reset_n,
  input  logic        cmd_valid,
  input  logic        cmd_slot,
  input  logic [9:0]  cmd_length,
  input  logic [15:0] cmd_tag,
  input  logic [63:0] cmd_uw,
  input  logic [13:0] cmd_threshold,
  output logic        sts_valid,
  output logic        sts_idle,
  output logic        sts_detected,
  output logic [13:0] sts_peak,
  output logic [8:0]  sts_timing,
  output logic [4:0]  sts_bin,
  output logic [15:0] sts_frequency,
  output logic [15:0] burst_tag,
  output logic        burst_slot,
  output logic [9:0]  burst_length,
  output logic        search_running,
  output logic        search_start,
  output logic [63:0] search_uw,
  output logic [13:0] search_threshold,
  input  logic        search_done,
  input  logic        search_detected,
  input  logic [13:0] search_peak,
  input  logic [8:0]  search_timing,
  input  logic [4:0]  search_bin,
  output logic        fetch_running,
  output logic        estimate_start,
  input  logic        estimate_done,
  input  logic [15:0] frequency,
  output logic        track_start,
  output logic [7:0]  transfer_count,
  input  logic        burst_sent
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH_START,
    SEARCH_WAIT,
    ESTIMATE,
    TRACK,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        command_seen;
  logic        command_slot;
  logic [9:0]  command_length;
  logic [15:0] command_tag;
  logic        search_seen;
  logic [9:0]  forward_symbols;

  // ---------------------------------------------------------------- command registers
  // UW and THRESHOLD are static while a burst runs, so their input registers
  // feed the search directly.
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      command_seen <= 1'b0;
    end else begin
      command_seen <= cmd_valid;
    end
    command_slot     <= cmd_slot;
    command_length   <= cmd_length;
    command_tag      <= cmd_tag;
    search_uw        <= cmd_uw;
    search_threshold <= cmd_threshold;
  end

  // ---------------------------------------------------------------- burst sequence
  // The search done level stays high from the burst before until the new
  // start has reached the search, so it is first seen low and then high.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_seen) begin
          state_next = SEARCH_START;
        end
      end
      SEARCH_START: begin
        if (!search_done) begin
          state_next = SEARCH_WAIT;
        end
      end
      SEARCH_WAIT: begin
        if (search_done && search_detected) begin
          state_next = ESTIMATE;
        end else if (search_done) begin
          state_next = FINISH;
        end
      end
      ESTIMATE: begin
        if (estimate_done) begin
          state_next = TRACK;
        end
      end
      TRACK: begin
        if (burst_sent) begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      state          <= IDLE;
      search_running <= 1'b0;
      fetch_running  <= 1'b0;
      estimate_start <= 1'b0;
      track_start    <= 1'b0;
      sts_valid      <= 1'b0;
      sts_idle       <= 1'b1;
      burst_slot     <= 1'b0;
    end else begin
      state          <= state_next;
      search_running <= state_next == SEARCH_START || state_next == SEARCH_WAIT;
      fetch_running  <= state_next == ESTIMATE || state_next == TRACK;
      estimate_start <= state == SEARCH_WAIT && state_next == ESTIMATE;
      track_start    <= state == ESTIMATE && state_next == TRACK;
      sts_valid      <= state == FINISH;
      sts_idle       <= state_next == IDLE;
      if (state == IDLE && command_seen) begin
        burst_slot <= command_slot;
      end
    end
  end

  // ---------------------------------------------------------------- burst and status registers
  always_ff @(posedge clk_half) begin
    if (state == IDLE && command_seen) begin
      burst_length <= command_length;
      burst_tag    <= command_tag;
    end
    if (state == SEARCH_WAIT && search_done) begin
      sts_detected  <= search_detected;
      sts_peak      <= search_peak;
      sts_timing    <= search_timing;
      sts_bin       <= search_bin;
      sts_frequency <= '0;
    end
    if (state == ESTIMATE && estimate_done) begin
      sts_frequency <= frequency;
    end
  end

  // The backward direction sends mid/4 transfers and the forward one the
  // rest, rounded up.
  assign forward_symbols = burst_length - {1'b0, burst_length[9:6], 5'd0};
  assign transfer_count  = {1'b0, burst_length[9:6], 3'd0} + 8'((forward_symbols + 10'd3) >> 2);

  // ---------------------------------------------------------------- search start
  always_ff @(posedge clk_search) begin
    if (!core_reset_n) begin
      search_seen  <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_seen  <= search_running;
      search_start <= search_running & ~search_seen;
    end
  end

endmodule
