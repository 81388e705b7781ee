// ============================================================================
// acq_top_reset_tb.sv
// Four-state reset check of the top, lanes idle
// ============================================================================

`timescale 1ns / 1ps

module acq_top_reset_tb;

  localparam int RESET_CYCLES  = 64;
  localparam int WINDOW_CYCLES = 2000;

  // ---------------------------------------------------------------- ports
  logic        clk_core      = 1'b0;
  logic        div_sync      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_half_n    = 1'b0;
  logic        rst_qtr_n     = 1'b0;

  logic        ing_valid     = 1'b0;
  logic [63:0] ing_data      = '0;
  logic [7:0]  ing_carrier   = '0;
  logic [23:0] ing_time      = '0;

  logic        desc_valid    = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data     = '0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic [2:0]  s_axi_awprot  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic [2:0]  s_axi_arprot  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        sym_valid;
  logic        sym_ready     = 1'b1;
  logic [79:0] sym_data;
  logic [3:0]  sym_keep;
  logic [15:0] sym_tag;
  logic [9:0]  sym_index;
  logic        sym_last;

  logic        scan_clk      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  acq_top dut (
    .clk_core      (clk_core),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_carrier   (ing_carrier),
    .ing_time      (ing_time),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_keep      (sym_keep),
    .sym_tag       (sym_tag),
    .sym_index     (sym_index),
    .sym_last      (sym_last),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- clocks and phase strobe
  logic [1:0] phase = 2'd0;

  always #0.5 clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  always @(negedge clk_core) begin
    div_sync = phase == 2'd3;
  end

  // ---------------------------------------------------------------- checks
  int cycle = 0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if (^value === 1'bx) begin
      $display("RESET FAIL acq_top: %s is %b in clk_core cycle %0d after release (%.1f ns)",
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
      expect_known("desc_ready",    8'(desc_ready));
      expect_known("s_axi_awready", 8'(s_axi_awready));
      expect_known("s_axi_wready",  8'(s_axi_wready));
      expect_known("s_axi_bvalid",  8'(s_axi_bvalid));
      expect_known("s_axi_bresp",   8'(s_axi_bresp));
      expect_known("s_axi_arready", 8'(s_axi_arready));
      expect_known("s_axi_rvalid",  8'(s_axi_rvalid));
      expect_known("s_axi_rresp",   8'(s_axi_rresp));
      expect_known("sym_valid",     8'(sym_valid));
      expect_known("sym_last",      8'(sym_last));
      expect_known("sym_keep",      8'(sym_keep));
      expect_known("scan_out",      scan_out);
    end

    $display("RESET PASS acq_top: 12 control outputs known in all %0d clk_core cycles after release",
             WINDOW_CYCLES);
    $finish;
  end

endmodule
