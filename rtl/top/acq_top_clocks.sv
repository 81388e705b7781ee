// ============================================================================
// acq_top_clocks.sv
// Top clock dividers, lane run enables and resets
// ============================================================================

module acq_top_clocks
  import acq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 div_sync,
  input  logic                 rst_core_n,
  input  logic                 rst_half_n,
  input  logic                 rst_qtr_n,
  input  logic [NUM_LANES-1:0] lane_run,
  output logic                 clk_root,
  output logic                 clk_half,
  output logic                 clk_qtr,
  output logic                 second_half,
  output logic                 core_hold,
  output logic                 half_reset_n,
  output logic                 qtr_reset_n,
  output logic                 reset_active,
  output logic [NUM_LANES-1:0] lane_clk_run,
  output logic [NUM_LANES-1:0] lane_div_sync,
  output logic [NUM_LANES-1:0] lane_rst_core_n,
  output logic [NUM_LANES-1:0] lane_rst_half_n,
  output logic [NUM_LANES-1:0] lane_rst_qtr_n
);

  logic       clk_core_branch;
  logic       test_enable;
  logic       div_sync_q;
  logic [1:0] phase;
  logic [2:0] core_hold_count;
  logic       test_mode_q;
  logic       any_reset;
  logic [4:0] reset_count;
  logic       lane_reset;

  // ---------------------------------------------------------------- root and gates

  assign test_enable = test_mode | scan_en;

  acq_clock_mux u_root_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_root)
  );

  acq_clock_gate u_core_gate (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (clk_core_branch)
  );

  acq_clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (phase[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_half)
  );

  acq_clock_gate u_qtr_gate (
    .clk         (clk_root),
    .enable      (phase == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (clk_qtr)
  );

  // ---------------------------------------------------------------- phase counter

  // The counter has no reset and keeps counting through every reset. It is
  // loaded from the strobe every fourth cycle, which also sets its phase after
  // power-up and after scan shift.
  always_ff @(posedge clk_root) begin
    div_sync_q <= div_sync;
    if (div_sync_q) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Sampled at the half edges, where the counter holds 1 or 3.
  always_ff @(posedge clk_half) begin
    second_half <= ~phase[1];
  end

  // ---------------------------------------------------------------- resets

  // core_hold rises at the first edge that samples rst_core_n and holds for
  // eight more cycles, so the divided domains see at least two of their edges.
  always_ff @(posedge clk_core_branch) begin
    if (!rst_core_n) begin
      core_hold_count <= 3'd7;
    end else if (core_hold_count != 3'd0) begin
      core_hold_count <= core_hold_count - 3'd1;
    end
    core_hold <= ~rst_core_n | (core_hold_count != 3'd0);
  end

  always_ff @(posedge clk_half) begin
    half_reset_n <= rst_half_n & ~core_hold;
  end

  always_ff @(posedge clk_qtr) begin
    qtr_reset_n <= rst_qtr_n & ~core_hold;
  end

  // Any reset holds every lane in reset for at least 16 clk_core cycles after
  // it ends, and keeps the lane clocks running for 15 cycles beyond that, so
  // the lanes leave reset on running clocks. Leaving shift mode counts as a
  // reset of the lanes, because a lane stopped during shift would restart
  // with its counter out of phase.
  assign any_reset = core_hold | ~half_reset_n | ~qtr_reset_n | test_mode_q;

  always_ff @(posedge clk_core_branch) begin
    test_mode_q <= test_mode;
    if (any_reset) begin
      reset_count <= 5'd31;
    end else if (reset_count != 5'd0) begin
      reset_count <= reset_count - 5'd1;
    end
    reset_active <= any_reset | (reset_count != 5'd0);
    lane_reset   <= any_reset | reset_count[4];
  end

  // ---------------------------------------------------------------- lane controls

  always_ff @(posedge clk_core_branch) begin
    lane_div_sync   <= {NUM_LANES{phase == 2'd0}};
    lane_rst_core_n <= {NUM_LANES{~lane_reset}};
  end

  always_ff @(posedge clk_half) begin
    lane_rst_half_n <= {NUM_LANES{~lane_reset}};
  end

  always_ff @(posedge clk_qtr) begin
    lane_rst_qtr_n <= {NUM_LANES{~lane_reset}};
  end

  // Changed only at the end of phase 3, so a lane stops and restarts on whole
  // clk_qtr periods and its counter resumes in phase.
  always_ff @(posedge clk_root) begin
    if (phase == 2'd3) begin
      lane_clk_run <= {NUM_LANES{reset_active}} | lane_run;
    end
  end

endmodule
