// ============================================================================
// acq_lane_scan_tb.sv
// Scan shift through every chain of the lane
// ============================================================================

`timescale 1ns / 1ps

module acq_lane_scan_tb;

  localparam int CHAINS    = 4;
  localparam int MAX_BITS  = 8192;
  localparam int SPARE     = 32;

  // ---------------------------------------------------------------- ports
  // In shift the top's root multiplexer passes scan_clk to the lane's
  // clk_core. The run enable stays low, so every gate must open through its
  // test enable.
  logic         clk_core      = 1'b0;
  logic         clk_run       = 1'b0;
  logic         div_sync      = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_half_n    = 1'b1;
  logic         rst_qtr_n     = 1'b1;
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
  logic         test_mode     = 1'b1;
  logic         scan_en       = 1'b1;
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

  always #5.0 clk_core = ~clk_core;

  // ---------------------------------------------------------------- chains
  // Each chain's length and inversion come from its trace in the database,
  // and out[n] must equal in[n - length], inverted when the chain inverts.
  int          length [CHAINS];
  bit          invert [CHAINS];
  logic [31:0] random [CHAINS];
  logic        sent   [CHAINS][MAX_BITS];
  int          longest = 0;
  int          cycles;
  int          given_length;
  int          given_invert;
  string       sense;

  // first miss of each chain
  bit          missed     [CHAINS];
  int          miss_cycle [CHAINS];
  logic        miss_value [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN FAIL acq_lane: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      random[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;
      longest       = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + SPARE;
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL acq_lane: chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!missed[chain] && n >= length[chain] &&
            scan_out[chain] !== (sent[chain][n - length[chain]] ^ invert[chain])) begin
          missed[chain]     = 1'b1;
          miss_cycle[chain] = n;
          miss_value[chain] = scan_out[chain];
        end
        random[chain]     = random[chain] ^ (random[chain] << 13);
        random[chain]     = random[chain] ^ (random[chain] >> 17);
        random[chain]     = random[chain] ^ (random[chain] << 5);
        sent[chain][n]    = random[chain][0];
        scan_in[chain]    = random[chain][0];
      end
    end

    // verdict of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = invert[chain] ? "inverting" : "not inverting";
      if (missed[chain])
        $display("SCAN FAIL acq_lane: chain %0d gave %b in shift cycle %0d, bit %0d in was %b, %0d flops, %s",
                 chain, miss_value[chain], miss_cycle[chain], miss_cycle[chain] - length[chain],
                 sent[chain][miss_cycle[chain] - length[chain]], length[chain], sense);
      else
        $display("SCAN PASS acq_lane: chain %0d, %0d flops, %s, %0d shift cycles, every bit out as sent",
                 chain, length[chain], sense, cycles);
    end
    $finish;
  end

endmodule
