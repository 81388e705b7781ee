// ============================================================================
// acq_lane_clocks.sv
// Lane root gate, branch gates, divider and resets
// ============================================================================

module acq_lane_clocks (
  input  logic clk_core,
  input  logic clk_run,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic search_running,
  output logic clk_search,
  output logic clk_half,
  output logic clk_qtr,
  output logic core_reset_n,
  output logic half_reset_n,
  output logic qtr_reset_n
);

  logic       clk_root;
  logic       test_enable;
  logic       strobe;
  logic [1:0] phase;
  logic       search_enable;

  assign test_enable = test_mode | scan_en;

  // ---------------------------------------------------------------- root gate
  // clk_run goes straight to the enable. The top changes it only at the end
  // of phase 3, so the root passes or stops whole clk_qtr periods.
  acq_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (clk_run),
    .test_enable (test_enable),
    .gated_clk   (clk_root)
  );

  // ---------------------------------------------------------------- phase counter
  // The strobe is high at the port in phase 1 and in its register in phase 2.
  // The counter needs no reset, because the strobe reloads it every four cycles.
  always_ff @(posedge clk_root) begin
    strobe <= div_sync;
    if (strobe) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The top stops clk_run only after phase 3, so the agreement also holds
  // across a stop and restart of the root.
  //
  // From a random power-up state, core_reset_n and the strobe's flop may
  // read 1 before any reset or strobe has passed, and the counter then holds
  // no phase yet. The check starts at the third strobe seen: the first may
  // be the strobe flop's power-up value, and the second is the first true
  // strobe, which loads the counter. Scan shift leaves the counter out of
  // phase, so test mode disarms the check until the reset that follows it.
  // That reset must last a whole strobe period after test mode ends: in the
  // first cycles after shift the top's lane reset and strobe registers still
  // hold chain data, and their short pulses are not a reset.
`ifndef SYNTHESIS
  logic [1:0] strobes_seen;
  logic [2:0] reset_cycles;
  logic       check_armed;
  initial strobes_seen = 2'd0;
  initial reset_cycles = 3'd0;
  initial check_armed  = 1'b1;

  always_ff @(posedge clk_root) begin
    if (strobe && strobes_seen != 2'd2) begin
      strobes_seen <= strobes_seen + 2'd1;
    end
    if (core_reset_n || test_mode) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (test_mode) begin
      check_armed <= 1'b0;
    end else if (reset_cycles == 3'd4) begin
      check_armed <= 1'b1;
    end
    if (check_armed && core_reset_n && !test_mode && strobe && strobes_seen == 2'd2) begin
      phase_check : assert (phase == 2'd2);
    end
  end
`endif

  // ---------------------------------------------------------------- core reset and search enable
  always_ff @(posedge clk_root) begin
    core_reset_n  <= rst_core_n;
    search_enable <= search_running | ~core_reset_n;
  end

  // ---------------------------------------------------------------- branch gates
  acq_clock_gate u_search_gate (
    .clk         (clk_root),
    .enable      (search_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_search)
  );

  acq_clock_gate u_half_gate (
    .clk         (clk_root),
    .enable      (phase[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_half)
  );

  acq_clock_gate u_qtr_gate (
    .clk         (clk_root),
    .enable      (&phase),
    .test_enable (test_enable),
    .gated_clk   (clk_qtr)
  );

  // ---------------------------------------------------------------- divided resets
  always_ff @(posedge clk_half) begin
    half_reset_n <= rst_half_n;
  end

  always_ff @(posedge clk_qtr) begin
    qtr_reset_n <= rst_qtr_n;
  end

endmodule
