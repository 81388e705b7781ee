// ============================================================================
// acq_top_scan_tb.sv
// Scan shift through every chain of the top
// ============================================================================

`timescale 1ns / 1ps

module acq_top_scan_tb;

  localparam int CHAINS    = 8;
  localparam int MAX_BITS  = 32768;
  localparam int SPARE     = 32;

  // ---------------------------------------------------------------- ports
  // In shift the root multiplexer takes scan_clk, and clk_core stays low.
  logic        clk_core      = 1'b0;
  logic        div_sync      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_half_n    = 1'b1;
  logic        rst_qtr_n     = 1'b1;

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
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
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

  always #5.0 scan_clk = ~scan_clk;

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
        $display("SCAN FAIL acq_top: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      random[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;
      longest       = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + SPARE;
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL acq_top: chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge scan_clk);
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
        $display("SCAN FAIL acq_top: chain %0d gave %b in shift cycle %0d, bit %0d in was %b, %0d flops, %s",
                 chain, miss_value[chain], miss_cycle[chain], miss_cycle[chain] - length[chain],
                 sent[chain][miss_cycle[chain] - length[chain]], length[chain], sense);
      else
        $display("SCAN PASS acq_top: chain %0d, %0d flops, %s, %0d shift cycles, every bit out as sent",
                 chain, length[chain], sense, cycles);
    end
    $finish;
  end

endmodule
