// ============================================================================
// acq_scheduler.sv
// Slot choice and arming of queued descriptors
// ============================================================================

module acq_scheduler
  import acq_pkg::*;
(
  input  logic                     clk_half,
  input  logic                     reset_n,
  input  logic                     reset_active,
  input  logic [NUM_LANES-1:0]     lane_idle,
  output logic                     recovering,
  input  logic                     second_half,
  input  logic                     enable,
  input  logic                     head_valid,
  input  logic [TIME_WIDTH-3:0]    head_start,
  input  logic [LENGTH_WIDTH-1:0]  head_length,
  input  logic [CARRIER_WIDTH-1:0] head_carrier,
  input  logic [TAG_WIDTH-1:0]     head_tag,
  output logic                     pop,
  output logic                     desc_invalid,
  input  logic [NUM_SLOTS-1:0]     slot_free,
  input  logic [NUM_SLOTS-1:0]     slot_processing,
  output logic [NUM_SLOTS-1:0]     slot_busy,
  output logic [NUM_SLOTS-1:0]     arm,
  output logic [TIME_WIDTH-3:0]    arm_start,
  output logic [CARRIER_WIDTH-1:0] arm_carrier,
  output logic [ADDRESS_WIDTH-1:0] arm_last_address,
  output logic [LENGTH_WIDTH-1:0]  arm_length,
  output logic [TAG_WIDTH-1:0]     arm_tag
);

  logic [NUM_SLOTS-1:0] free_view;
  logic [NUM_SLOTS-1:0] processing_view;
  logic [NUM_SLOTS-1:0] arm_pending;
  logic [NUM_SLOTS-1:0] available;
  logic [NUM_SLOTS-1:0] preferred;
  logic [NUM_SLOTS-1:0] choice;
  logic                 length_valid;
  logic                 take;

  // ---------------------------------------------------------------- slot view

  // A slot armed in the last few cycles still shows free here, so it is held
  // out by arm_pending until its state is seen to change.
  always_ff @(posedge clk_half) begin
    free_view       <= slot_free;
    processing_view <= slot_processing;
    if (!reset_n || recovering) begin
      arm_pending <= '0;
    end else begin
      arm_pending <= (arm_pending & free_view) | arm;
    end
  end

  assign slot_busy = ~free_view;

  // ---------------------------------------------------------------- recovery

  // After any reset nothing is armed or dispatched until every lane reports
  // idle and every slot has returned to free.
  always_ff @(posedge clk_half) begin
    if (!reset_n || reset_active) begin
      recovering <= 1'b1;
    end else if ((lane_idle == '1) && (free_view == '1)) begin
      recovering <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- slot choice

  assign available = free_view & ~arm_pending & ~arm;

  always_comb begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      preferred[k] = available[k] & (available[k ^ 1] | processing_view[k ^ 1]);
    end
  end

  always_comb begin
    choice = '0;
    for (int k = NUM_SLOTS - 1; k >= 0; k--) begin
      if (available[k]) begin
        choice = '0;
        choice[k] = 1'b1;
      end
    end
    for (int k = NUM_SLOTS - 1; k >= 0; k--) begin
      if (preferred[k]) begin
        choice = '0;
        choice[k] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- arming

  // Decisions are made in the first clk_half cycle of a clk_qtr period, so the
  // arm strobe is high in the second one and the slot sees it at exactly one
  // clk_qtr edge.
  assign length_valid = (head_length >= LENGTH_WIDTH'(MIN_LENGTH)) & (head_length <= LENGTH_WIDTH'(MAX_LENGTH));
  assign take         = head_valid & enable & ~recovering & ~second_half & (~length_valid | (available != '0));
  assign pop          = take;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      arm          <= '0;
      desc_invalid <= 1'b0;
    end else begin
      arm          <= (take & length_valid) ? choice : '0;
      desc_invalid <= take & ~length_valid;
    end
    if (take) begin
      arm_start        <= head_start;
      arm_carrier      <= head_carrier;
      arm_last_address <= ADDRESS_WIDTH'(10'd71 + ((head_length + 10'd3) >> 2));
      arm_length       <= head_length;
      arm_tag          <= head_tag;
    end
  end

endmodule
