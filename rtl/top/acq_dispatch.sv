// ============================================================================
// acq_dispatch.sv
// Burst command and status link of one lane
// ============================================================================

module acq_dispatch
  import acq_pkg::*;
#(
  localparam int STATUS_WIDTH = TAG_WIDTH + 1 + METRIC_WIDTH + TIMING_WIDTH + BIN_WIDTH + PHASE_WIDTH,
  localparam int DETECTED     = STATUS_WIDTH - TAG_WIDTH - 1
)
(
  input  logic                         clk_half,
  input  logic                         reset_n,
  input  logic                         recovering,
  input  logic [1:0]                   slot_full,
  input  logic [1:0][LENGTH_WIDTH-1:0] slot_length,
  input  logic [1:0][TAG_WIDTH-1:0]    slot_tag,
  input  logic [2*UW_SYMBOLS-1:0]      uw,
  input  logic [METRIC_WIDTH-1:0]      threshold,
  output logic [1:0]                   held,
  output logic                         lane_busy,
  output logic                         lane_run,
  output logic                         lane_idle,
  output logic                         cmd_valid,
  output logic                         cmd_slot,
  output logic [LENGTH_WIDTH-1:0]      cmd_length,
  output logic [TAG_WIDTH-1:0]         cmd_tag,
  output logic [2*UW_SYMBOLS-1:0]      cmd_uw,
  output logic [METRIC_WIDTH-1:0]      cmd_threshold,
  input  logic                         sts_valid,
  input  logic                         sts_idle,
  input  logic                         sts_detected,
  input  logic [METRIC_WIDTH-1:0]      sts_peak,
  input  logic [TIMING_WIDTH-1:0]      sts_timing,
  input  logic [BIN_WIDTH-1:0]         sts_bin,
  input  logic [PHASE_WIDTH-1:0]       sts_frequency,
  input  logic [TAG_WIDTH-1:0]         sts_tag,
  input  logic                         status_taken,
  output logic                         status_pending,
  output logic [STATUS_WIDTH-1:0]      status
);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    BUSY
  } lane_state_t;

  lane_state_t state;
  logic [1:0]  full_view;
  logic        older;
  logic        choice;
  logic [1:0]  wake_count;
  logic        sts_valid_q;
  logic        status_owed;

  // ---------------------------------------------------------------- full order

  // older names the slot that became full first, for when both are full.
  always_ff @(posedge clk_half) begin
    full_view <= slot_full;
    if (slot_full[0] && !full_view[0] && !(slot_full[1] && !full_view[1])) begin
      older <= full_view[1];
    end else if (slot_full[1] && !full_view[1] && !(slot_full[0] && !full_view[0])) begin
      older <= ~full_view[0];
    end else if (slot_full[0] && !full_view[0]) begin
      older <= 1'b0;
    end
  end

  assign choice = (full_view == 2'b11) ? older : full_view[1];

  // ---------------------------------------------------------------- command

  // The lane clock may be stopped when a burst is chosen. WAKE waits four
  // clk_half cycles, long enough for clk_run to rise at the end of a phase 3
  // and the lane clocks to pass, before the one-cycle command is sent.
  //
  // A detected burst's status leaves with its sym_last, which can wait at
  // the symbol port after the lane has reported done. The next command waits
  // for it, because the lane changes its status outputs with the command.
  always_ff @(posedge clk_half) begin
    cmd_valid <= 1'b0;
    if (!reset_n || recovering) begin
      state       <= IDLE;
      held        <= '0;
      status_owed <= 1'b0;
    end else begin
      if (status_taken) begin
        status_owed <= 1'b0;
      end
      case (state)
        IDLE: begin
          if ((full_view != 2'b00) && !status_owed && !status_pending) begin
            state       <= WAKE;
            wake_count  <= 2'd3;
            held[choice] <= 1'b1;
          end
        end
        WAKE: begin
          if (wake_count == 2'd0) begin
            state       <= BUSY;
            cmd_valid   <= 1'b1;
            status_owed <= 1'b1;
          end else begin
            wake_count <= wake_count - 2'd1;
          end
        end
        BUSY: begin
          if (sts_valid_q) begin
            state <= IDLE;
            held  <= '0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_half) begin
    if ((state == IDLE) && (full_view != 2'b00)) begin
      cmd_slot      <= choice;
      cmd_length    <= slot_length[choice];
      cmd_tag       <= slot_tag[choice];
      cmd_uw        <= uw;
      cmd_threshold <= threshold;
    end
  end

  assign lane_busy = (state != IDLE);
  assign lane_run  = (state != IDLE) | ~lane_idle;

  // ---------------------------------------------------------------- status

  // The lane's status outputs are final from the start of tracking, before
  // its first symbol transfer, and hold until its next command. The register
  // follows them while the burst runs, so it is complete when the port
  // accepts the sym_last, which may come before the status pulse. Only an
  // undetected burst, which sends nothing, is queued from the pulse.
  always_ff @(posedge clk_half) begin
    lane_idle <= sts_idle;
    if (!reset_n) begin
      sts_valid_q    <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      sts_valid_q    <= sts_valid;
      status_pending <= (status_pending & ~status_taken) | (sts_valid_q & (state == BUSY) & ~status[DETECTED]);
    end
    if (state == BUSY) begin
      status <= {sts_tag, sts_detected, sts_peak, sts_timing, sts_bin, sts_frequency};
    end
  end

endmodule
