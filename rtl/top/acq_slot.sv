// ============================================================================
// acq_slot.sv
// Slot state, window check, fill counter and timeout
// ============================================================================

module acq_slot
  import acq_pkg::*;
(
  input  logic                     clk_qtr,
  input  logic                     reset_n,
  input  logic                     recovering,
  input  logic                     lane_idle,
  input  logic                     arm,
  input  logic [TIME_WIDTH-3:0]    arm_start,
  input  logic [CARRIER_WIDTH-1:0] arm_carrier,
  input  logic [ADDRESS_WIDTH-1:0] arm_last_address,
  input  logic [LENGTH_WIDTH-1:0]  arm_length,
  input  logic [TAG_WIDTH-1:0]     arm_tag,
  input  logic                     held,
  input  logic [15:0]              timeout,
  input  logic                     beat_valid,
  input  logic [CARRIER_WIDTH-1:0] beat_carrier,
  input  logic [TIME_WIDTH-3:0]    beat_time,
  output logic                     slot_free,
  output logic                     slot_filling,
  output logic                     slot_full,
  output logic                     slot_processing,
  output logic                     store_low,
  output logic                     store_word,
  output logic [ADDRESS_WIDTH-1:0] word_address,
  output logic [LENGTH_WIDTH-1:0]  length,
  output logic [TAG_WIDTH-1:0]     tag,
  output logic                     drop_late,
  output logic                     drop_timeout
);

  typedef enum logic [2:0] {
    FREE,
    ARMED,
    FILLING,
    FULL,
    PROCESSING
  } slot_state_t;

  slot_state_t                state;
  logic [TIME_WIDTH-3:0]      start;
  logic [CARRIER_WIDTH-1:0]   carrier;
  logic [ADDRESS_WIDTH-1:0]   last_address;
  logic [ADDRESS_WIDTH:0]     beat_count;
  logic [15:0]                timer;
  logic                       beat_match;
  logic [TIME_WIDTH-3:0]      delta;
  logic                       window_open;
  logic                       window_late;
  logic                       expired;
  logic                       last_beat;

  assign slot_free       = (state == FREE);
  assign slot_filling    = (state == FILLING);
  assign slot_full       = (state == FULL);
  assign slot_processing = (state == PROCESSING);

  // ---------------------------------------------------------------- beat checks

  // Window start and beat time both have their two low bits at zero, so the
  // difference is taken on the upper 22 bits and bit 21 is the sign of delta.
  assign beat_match  = beat_valid & (beat_carrier == carrier) & ~recovering;
  assign delta       = start - beat_time;
  assign window_open = (delta == '0);
  assign window_late = delta[TIME_WIDTH-3];
  assign expired     = ({1'b0, timer} + 17'd1) >= {1'b0, timeout};
  assign last_beat   = beat_count[0] & (beat_count[ADDRESS_WIDTH:1] == last_address);

  // ---------------------------------------------------------------- write strobes

  assign store_low    = beat_match & (((state == ARMED) & window_open) | ((state == FILLING) & ~beat_count[0]));
  assign store_word   = beat_match & (state == FILLING) & beat_count[0];
  assign word_address = beat_count[ADDRESS_WIDTH:1];

  // ---------------------------------------------------------------- descriptor fields

  always_ff @(posedge clk_qtr) begin
    if ((state == FREE) && arm) begin
      start        <= arm_start;
      carrier      <= arm_carrier;
      last_address <= arm_last_address;
      length       <= arm_length;
      tag          <= arm_tag;
    end
  end

  // ---------------------------------------------------------------- state

  always_ff @(posedge clk_qtr) begin
    drop_late    <= 1'b0;
    drop_timeout <= 1'b0;
    if (!reset_n) begin
      state <= FREE;
    end else if (recovering) begin
      if (lane_idle) begin
        state <= FREE;
      end
    end else begin
      case (state)
        FREE: begin
          if (arm) begin
            state      <= ARMED;
            timer      <= '0;
            beat_count <= '0;
          end
        end
        ARMED: begin
          if (beat_match) begin
            timer <= '0;
            if (window_open) begin
              state      <= FILLING;
              beat_count <= 9'd1;
            end else if (window_late) begin
              state     <= FREE;
              drop_late <= 1'b1;
            end
          end else if (expired) begin
            state        <= FREE;
            drop_timeout <= 1'b1;
          end else begin
            timer <= timer + 16'd1;
          end
        end
        FILLING: begin
          if (beat_match) begin
            timer      <= '0;
            beat_count <= beat_count + 9'd1;
            if (last_beat) begin
              state <= FULL;
            end
          end else if (expired) begin
            state        <= FREE;
            drop_timeout <= 1'b1;
          end else begin
            timer <= timer + 16'd1;
          end
        end
        FULL: begin
          if (held) begin
            state <= PROCESSING;
          end
        end
        PROCESSING: begin
          if (!held) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

endmodule
