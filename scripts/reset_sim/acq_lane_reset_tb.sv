// ============================================================================
// acq_lane_reset_tb.sv
// Four-state reset check of the lane alone
// ============================================================================

`timescale 1ns / 1ps

module acq_lane_reset_tb;

  localparam int RESET_CYCLES  = 64;
  localparam int WINDOW_CYCLES = 2000;

  // ---------------------------------------------------------------- ports
  logic         clk_core      = 1'b0;
  logic         clk_run       = 1'b1;
  logic         div_sync      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_half_n    = 1'b0;
  logic         rst_qtr_n     = 1'b0;
  logic         rd_enable;
  logic         rd_slot;
  logic [7:0]   rd_address;
  logic [127:0] rd_data       = '0;
  logic         cmd_valid     = 1'b0;
  logic         cmd_slot      = 1'b0;
  logic [9:0]   cmd_length    = '0;
  logic [15:0]  cmd_tag       = '0;
  logic [63:0]  cmd_uw        = '0;
  logic [13:0]  cmd_threshold = '0;
  logic         sts_valid;
  logic         sts_idle;
  logic         sts_detected;
  logic [13:0]  sts_peak;
  logic [8:0]   sts_timing;
  logic [4:0]   sts_bin;
  logic [15:0]  sts_frequency;
  logic [15:0]  sts_tag;
  logic         sym_valid;
  logic         sym_ready     = 1'b0;
  logic [79:0]  sym_data;
  logic [3:0]   sym_keep;
  logic [9:0]   sym_index;
  logic         sym_last;
  logic [15:0]  sym_tag;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;
  logic [3:0]   scan_out;

  acq_lane dut (
    .clk_core      (clk_core),
    .clk_run       (clk_run),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .rd_enable     (rd_enable),
    .rd_slot       (rd_slot),
    .rd_address    (rd_address),
    .rd_data       (rd_data),
    .cmd_valid     (cmd_valid),
    .cmd_slot      (cmd_slot),
    .cmd_length    (cmd_length),
    .cmd_tag       (cmd_tag),
    .cmd_uw        (cmd_uw),
    .cmd_threshold (cmd_threshold),
    .sts_valid     (sts_valid),
    .sts_idle      (sts_idle),
    .sts_detected  (sts_detected),
    .sts_peak      (sts_peak),
    .sts_timing    (sts_timing),
    .sts_bin       (sts_bin),
    .sts_frequency (sts_frequency),
    .sts_tag       (sts_tag),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_keep      (sym_keep),
    .sym_index     (sym_index),
    .sym_last      (sym_last),
    .sym_tag       (sym_tag),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- clock and phase strobe
  // The top's registered strobe reaches the lane in phase 1.
  logic [1:0] phase = 2'd0;

  always #0.5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  always @(negedge clk_core) begin
    div_sync = phase == 2'd1;
  end

  // ---------------------------------------------------------------- checks
  int cycle = 0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if (^value === 1'bx) begin
      $display("RESET FAIL acq_lane: %s is %b in clk_core cycle %0d after release (%.1f ns)",
               name, value, cycle, $realtime);
      $finish;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) begin
      @(negedge clk_core);
    end
    while (phase != 2'd0) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n  = 1'b1;

    for (cycle = 0; cycle < WINDOW_CYCLES; cycle++) begin
      @(negedge clk_core);
      expect_known("rd_enable", 8'(rd_enable));
      expect_known("sts_valid", 8'(sts_valid));
      expect_known("sts_idle",  8'(sts_idle));
      expect_known("sym_valid", 8'(sym_valid));
      expect_known("sym_last",  8'(sym_last));
      expect_known("sym_keep",  8'(sym_keep));
      expect_known("scan_out",  8'(scan_out));
    end

    $display("RESET PASS acq_lane: 7 control outputs known in all %0d clk_core cycles after release",
             WINDOW_CYCLES);
    $finish;
  end

endmodule
