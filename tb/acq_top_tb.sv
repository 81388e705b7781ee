// ============================================================================
// acq_top_tb.sv
// Self-checking testbench of the acquisition block
// ============================================================================

`timescale 1ns / 1ps

module acq_top_tb;

  // ---------------------------------------------------------------- sizes
  localparam int MAX_INGRESS     = 32768;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_STATUS      = 256;
  localparam int MAX_SYMBOLS     = 32768;
  localparam int INDEX_SPACE     = 1024;
  localparam int TABLE_SIZE      = MAX_DESCRIPTORS * INDEX_SPACE;
  localparam int NUM_LANES       = 8;
  localparam int QUEUE_DEPTH     = 4;
  localparam int STATUS_DEPTH    = 16;

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam logic [11:0] ADDRESS_UW_LO         = 12'h008;
  localparam logic [11:0] ADDRESS_UW_HI         = 12'h00C;
  localparam logic [11:0] ADDRESS_THRESHOLD     = 12'h010;
  localparam logic [11:0] ADDRESS_SLOT_TIMEOUT  = 12'h014;
  localparam logic [11:0] ADDRESS_SLOT_BUSY     = 12'h018;
  localparam logic [11:0] ADDRESS_LANE_BUSY     = 12'h01C;
  localparam logic [11:0] ADDRESS_BURSTS_DONE   = 12'h020;
  localparam logic [11:0] ADDRESS_BURSTS_MISSED = 12'h024;
  localparam logic [11:0] ADDRESS_DROP_LATE     = 12'h028;
  localparam logic [11:0] ADDRESS_DROP_TIMEOUT  = 12'h02C;
  localparam logic [11:0] ADDRESS_DESC_INVALID  = 12'h030;
  localparam logic [11:0] ADDRESS_STATUS_LOST   = 12'h034;
  localparam logic [11:0] ADDRESS_STATUS_COUNT  = 12'h040;
  localparam logic [11:0] ADDRESS_STATUS_TAG    = 12'h044;
  localparam logic [11:0] ADDRESS_STATUS_PEAK   = 12'h048;
  localparam logic [11:0] ADDRESS_STATUS_FREQ   = 12'h04C;
  localparam logic [11:0] ADDRESS_STATUS_POP    = 12'h050;

  localparam logic [31:0] ID_VALUE              = 32'h4143_5131;
  localparam logic [31:0] THRESHOLD_RESET       = 32'h0000_1000;
  localparam logic [31:0] SLOT_TIMEOUT_RESET    = 32'h0000_0400;

  // ---------------------------------------------------------------- timing rules
  localparam int QTR_RESET_SETTLE  = 6;
  localparam int RESET_HOLD_HALF   = 16;
  localparam int AXI_LIMIT         = 400;
  localparam int SHIFT_CYCLES      = 40;

  // A slow symbol port takes one transfer in this many clk_half cycles. A
  // lane then waits longer for each grant than it takes to assemble a
  // transfer, so its last forward transfer meets a full transfer buffer.
  localparam int SLOW_PORT_PERIOD  = 16;

  // Pilot noise moves F of a clean burst by about 20 units (2^-16 turn per
  // symbol); a bin is 512 units.
  localparam int OFFSET_TOLERANCE  = 64;

  localparam int RESET_CORE        = 0;
  localparam int RESET_HALF        = 1;
  localparam int RESET_QTR         = 2;
  localparam int RESET_HALF_QTR    = 3;
  localparam int RESET_ALL         = 4;
  localparam int RESET_SHIFT       = 5;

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
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic [2:0]  s_axi_arprot  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        sym_valid;
  logic        sym_ready     = 1'b0;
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

  // ---------------------------------------------------------------- design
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

  // ---------------------------------------------------------------- run options
  string       test_name    = "workload";
  string       case_name    = "";
  int unsigned seed         = 1;
  real         period_ns    = 1.0;
  real         quarter_ns   = 0.25;
  bit          options_read = 1'b0;
  bit          verbose      = 1'b0;

  // ---------------------------------------------------------------- clock and hub divider
  // The bench keeps its own clk_half and clk_qtr phase, which div_sync hands to
  // the block. Inputs are driven in the middle of a clk_core cycle and outputs
  // are sampled in the middle of the last clk_core cycle before a divided edge.
  logic [1:0]  phase        = 2'd0;
  longint      half_cycle   = 0;
  real         tick_stamp   = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter_ns   = period_ns / 4.0;
    options_read = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    if (phase[0]) begin
      half_cycle <= half_cycle + 1;
    end
    phase <= phase + 2'd1;
  end

  task automatic core_tick();
    @(posedge clk_core);
    #(quarter_ns);
    tick_stamp = $realtime;
  endtask

  task automatic half_drive();
    do begin
      core_tick();
    end while (phase[0] != 1'b0);
  endtask

  task automatic half_sample();
    do begin
      core_tick();
    end while (phase[0] != 1'b1);
  endtask

  task automatic qtr_drive();
    do begin
      core_tick();
    end while (phase != 2'd0);
  endtask

  function automatic bit at_half_drive();
    return tick_stamp == $realtime && phase[0] == 1'b0;
  endfunction

  task automatic half_cycles(input int count);
    repeat (count) begin
      half_drive();
    end
  endtask

  // ---------------------------------------------------------------- failure
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (clk_half cycle %0d, %0t)", reason, half_cycle, $realtime);
    $finish;
  endfunction

  // ---------------------------------------------------------------- random numbers
  logic [31:0] stream_random = 32'h1;
  logic [31:0] test_random   = 32'h2;

  function automatic logic [31:0] next_stream_random();
    stream_random = stream_random ^ (stream_random << 13);
    stream_random = stream_random ^ (stream_random >> 17);
    stream_random = stream_random ^ (stream_random << 5);
    return stream_random;
  endfunction

  function automatic logic [31:0] next_test_random();
    test_random = test_random ^ (test_random << 13);
    test_random = test_random ^ (test_random >> 17);
    test_random = test_random ^ (test_random << 5);
    return test_random;
  endfunction

  // ---------------------------------------------------------------- bench state
  bit           monitor_on          = 1'b0;
  bit           idle_run            = 1'b0;
  bit           stream_on           = 1'b0;
  bit           stream_done         = 1'b0;
  int           stream_line         = 0;
  int           stream_presented    = -1;
  bit           desc_on             = 1'b0;
  bit           desc_hold           = 1'b0;
  bit           desc_early          = 1'b0;
  bit           desc_taken          = 1'b0;
  int           desc_next           = 0;
  int           desc_accepted       = 0;
  int           ready_low_share     = 4;
  int           ready_stall_rate    = 2;
  int           ready_stall_length  = 48;
  int           ready_stall         = 0;
  int           ready_period        = 0;
  int           ready_half          = -1;
  bit           hold_last           = 1'b0;
  bit           last_waiting        = 1'b0;
  int           last_hold_cycles    = 0;
  bit           count_lasts         = 1'b0;
  bit           fill_hold           = 1'b0;
  int           windows_filling     = 0;
  bit           repeat_first        = 1'b0;
  int           statuses_read       = 0;
  bit           statuses_held       = 1'b0;
  int           bursts_finished     = 0;
  int           reset_events        = 0;
  longint       reset_assert_edge   = -1;
  longint       reset_release_edge  = -1;
  bit           half_closed         = 1'b1;
  bit           any_closed          = 1'b1;
  bit           half_was_closed     = 1'b1;
  bit           any_was_closed      = 1'b1;
  longint       status_clear_edge   = 0;
  longint       stream_start_edge   = 0;
  int           samples_since_reset = 0;
  int           reads_outstanding   = 0;
  int           writes_outstanding  = 0;
  int           aw_accepted         = 0;
  int           w_accepted          = 0;
  bit           sym_held            = 1'b0;
  logic [110:0] sym_payload         = '0;
  bit           b_held              = 1'b0;
  bit           r_held              = 1'b0;
  logic [33:0]  r_payload           = '0;
  logic [1:0]   b_payload           = '0;
  bit           desc_ready_at       [1024];
  longint       transfers           = 0;
  int           collisions          = 0;

  // ---------------------------------------------------------------- case data
  logic [63:0] config_word      [16];
  logic [99:0] ingress_word     [MAX_INGRESS];
  logic [95:0] descriptor_word  [MAX_DESCRIPTORS];
  logic [63:0] status_word      [MAX_STATUS];
  logic [47:0] symbol_word      [MAX_SYMBOLS];
  logic [47:0] pre_symbol_word  [MAX_SYMBOLS];
  logic [31:0] offset_word      [MAX_DESCRIPTORS];
  logic [27:0] code_word        [MAX_SYMBOLS];

  int          ingress_count    = 0;
  int          descriptor_count = 0;
  int          status_count     = 0;
  int          symbol_count     = 0;
  int          detected_count   = 0;
  int          reset_line       = 0;
  int          offset_count     = 0;
  int          code_count       = 0;

  // ---------------------------------------------------------------- bursts
  int          tag_burst        [65536];
  logic [15:0] burst_tag        [MAX_DESCRIPTORS];
  int          burst_length     [MAX_DESCRIPTORS];
  int          burst_line       [MAX_DESCRIPTORS];
  int          burst_status     [MAX_DESCRIPTORS];
  bit          burst_detected   [MAX_DESCRIPTORS];
  bit          burst_pre        [MAX_DESCRIPTORS];
  int          burst_symbols    [MAX_DESCRIPTORS];
  bit          burst_last_seen  [MAX_DESCRIPTORS];
  bit          burst_status_seen[MAX_DESCRIPTORS];
  bit          burst_accepted   [MAX_DESCRIPTORS];
  bit          burst_aborted    [MAX_DESCRIPTORS];
  bit          burst_silenced   [MAX_DESCRIPTORS];
  bit          burst_clean      [MAX_DESCRIPTORS];
  logic [15:0] burst_offset     [MAX_DESCRIPTORS];
  longint      burst_full_edge  [MAX_DESCRIPTORS];
  longint      burst_last_edge  [MAX_DESCRIPTORS];
  int          line_completes   [MAX_INGRESS];
  int          line_fill_change [MAX_INGRESS];

  logic [19:0] expected_symbol  [TABLE_SIZE];
  bit          symbol_listed    [TABLE_SIZE];
  bit          symbol_seen      [TABLE_SIZE];
  logic [1:0]  sent_code        [TABLE_SIZE];

  function automatic logic [3:0] expected_keep(input int index, input int length);
    if (length - index >= 4) begin
      return 4'b1111;
    end
    return 4'b1111 >> (4 - (length - index));
  endfunction

  function automatic int slot_words(input int length);
    return 72 + (length + 3) / 4;
  endfunction

  task automatic load_case();
    string       folder;
    int          burst;
    int          tag;
    int          index;
    int          listed;
    logic [23:0] open_time;
    logic [23:0] full_time;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 16; i++) begin
      config_word[i] = '0;
    end
    $readmemh({folder, "config.hex"}, config_word);
    ingress_count    = int'(config_word[3]);
    descriptor_count = int'(config_word[4]);
    status_count     = int'(config_word[5]);
    symbol_count     = int'(config_word[6]);
    detected_count   = int'(config_word[12]);
    reset_line       = int'(config_word[13]);
    offset_count     = int'(config_word[14]);
    code_count       = int'(config_word[15]);
    if (ingress_count == 0 || ingress_count > MAX_INGRESS || descriptor_count > MAX_DESCRIPTORS ||
        status_count > MAX_STATUS || symbol_count > MAX_SYMBOLS || offset_count > MAX_DESCRIPTORS ||
        code_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s: sizes %0d %0d %0d %0d %0d %0d are empty or beyond the bench", case_name,
                     ingress_count, descriptor_count, status_count, symbol_count, offset_count, code_count));
    end

    $readmemh({folder, "ingress.hex"}, ingress_word, 0, ingress_count - 1);
    if (descriptor_count > 0) begin
      $readmemh({folder, "descriptors.hex"}, descriptor_word, 0, descriptor_count - 1);
    end
    if (status_count > 0) begin
      $readmemh({folder, "status.hex"}, status_word, 0, status_count - 1);
    end
    if (symbol_count > 0) begin
      $readmemh({folder, "symbols.hex"}, symbol_word, 0, symbol_count - 1);
    end
    if (offset_count > 0) begin
      $readmemh({folder, "offsets.hex"}, offset_word, 0, offset_count - 1);
      $readmemh({folder, "codes.hex"}, code_word, 0, code_count - 1);
    end
    if (repeat_first) begin
      repeat_first_descriptor();
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      pre_symbol_word[i] = '1;
    end
    if (reset_line != 0) begin
      $readmemh({folder, "pre_symbols.hex"}, pre_symbol_word);
    end

    // Tag table
    for (int i = 0; i < 65536; i++) begin
      tag_burst[i] = -1;
    end
    for (int i = 0; i < TABLE_SIZE; i++) begin
      expected_symbol[i] = '0;
      symbol_listed[i]   = 1'b0;
    end
    for (int d = 0; d < descriptor_count; d++) begin
      tag = int'(descriptor_word[d][57:42]);
      if (tag_burst[tag] != -1) begin
        fail($sformatf("case %s: tag %04h is described twice", case_name, tag));
      end
      tag_burst[tag]   = d;
      burst_tag[d]     = descriptor_word[d][57:42];
      burst_length[d]  = int'(descriptor_word[d][33:24]);
      burst_line[d]    = int'(descriptor_word[d][95:64]);
      burst_status[d]  = -1;
      burst_detected[d] = 1'b0;
      burst_pre[d]     = reset_line != 0 && burst_line[d] < reset_line;
      burst_clean[d]   = 1'b0;
    end

    // Sent offsets and codes of the clean bursts
    listed = 0;
    for (int c = 0; c < offset_count; c++) begin
      burst = tag_burst[offset_word[c][31:16]];
      if (burst < 0 || burst_clean[burst]) begin
        fail($sformatf("case %s: offset line %0d names tag %04h, which is not described once", case_name, c,
                       offset_word[c][31:16]));
      end
      burst_clean[burst]  = 1'b1;
      burst_offset[burst] = offset_word[c][15:0];
      listed += burst_length[burst];
    end
    for (int c = 0; c < code_count; c++) begin
      burst = tag_burst[code_word[c][27:12]];
      index = int'(code_word[c][11:2]);
      if (burst < 0 || !burst_clean[burst] || index >= burst_length[burst]) begin
        fail($sformatf("case %s: code line %0d is not a symbol of a clean burst", case_name, c));
      end
      sent_code[burst * INDEX_SPACE + index] = code_word[c][1:0];
    end
    if (listed != code_count) begin
      fail($sformatf("case %s: %0d sent codes for %0d symbols of clean bursts", case_name, code_count, listed));
    end

    // Expected statuses
    listed = 0;
    for (int s = 0; s < status_count; s++) begin
      burst = tag_burst[status_word[s][59:44]];
      if (burst < 0 || burst_status[burst] >= 0) begin
        fail($sformatf("case %s: status line %0d names tag %04h, which is not described once",
                       case_name, s, status_word[s][59:44]));
      end
      burst_status[burst]   = s;
      burst_detected[burst] = status_word[s][60];
      burst_pre[burst]      = 1'b0;
      listed += int'(status_word[s][60]);
    end
    if (listed != detected_count) begin
      fail($sformatf("case %s: %0d detected statuses, configuration says %0d", case_name, listed, detected_count));
    end

    // Expected symbols
    for (int s = 0; s < symbol_count; s++) begin
      burst = tag_burst[symbol_word[s][45:30]];
      index = int'(symbol_word[s][29:20]);
      if (burst < 0 || !burst_detected[burst] || index >= burst_length[burst] ||
          symbol_listed[burst * INDEX_SPACE + index]) begin
        fail($sformatf("case %s: symbol line %0d is not a new symbol of a detected burst", case_name, s));
      end
      symbol_listed[burst * INDEX_SPACE + index]   = 1'b1;
      expected_symbol[burst * INDEX_SPACE + index] = symbol_word[s][19:0];
    end
    for (int s = 0; s < MAX_SYMBOLS && pre_symbol_word[s][47:46] == 2'b00; s++) begin
      burst = tag_burst[pre_symbol_word[s][45:30]];
      index = int'(pre_symbol_word[s][29:20]);
      if (burst < 0 || !burst_pre[burst] || index >= burst_length[burst]) begin
        fail($sformatf("case %s: earlier symbol line %0d is not a symbol of an earlier burst", case_name, s));
      end
      symbol_listed[burst * INDEX_SPACE + index]   = 1'b1;
      expected_symbol[burst * INDEX_SPACE + index] = pre_symbol_word[s][19:0];
    end
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_detected[d]) begin
        for (int i = 0; i < burst_length[d]; i++) begin
          if (!symbol_listed[d * INDEX_SPACE + i]) begin
            fail($sformatf("case %s: tag %04h lacks symbol %0d", case_name, burst_tag[d], i));
          end
        end
      end
    end

    // Beats that open and complete each window
    for (int i = 0; i < MAX_INGRESS; i++) begin
      line_completes[i]   = -1;
      line_fill_change[i] = 0;
    end
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_length[d] >= 64 && burst_length[d] <= 536) begin
        open_time = {descriptor_word[d][23:2], 2'b00};
        full_time = open_time + 24'(8 * slot_words(burst_length[d]) - 4);
        for (int i = burst_line[d]; i < ingress_count; i++) begin
          if (ingress_word[i][96] && ingress_word[i][95:88] == descriptor_word[d][41:34] &&
              ingress_word[i][87:64] == open_time) begin
            line_fill_change[i]++;
          end
          if (ingress_word[i][96] && ingress_word[i][95:88] == descriptor_word[d][41:34] &&
              ingress_word[i][87:64] == full_time) begin
            line_completes[i] = d;
            line_fill_change[i]--;
            break;
          end
        end
      end
    end
  endtask

  // The first descriptor is presented again under another tag right after the
  // first NUM_LANES. Every even slot is then taken, so the copy lands in slot 1
  // beside the original, both slots fill from the same beats and become full
  // in the same cycle, and the copy must give the same status and symbols.
  task automatic repeat_first_descriptor();
    logic [15:0] tag;
    logic [15:0] copy_tag;
    int          copies;
    int          listed;

    if (descriptor_count < NUM_LANES || descriptor_count >= MAX_DESCRIPTORS || status_count >= MAX_STATUS) begin
      fail($sformatf("case %s has %0d descriptors, too few or too many to repeat one", case_name, descriptor_count));
    end
    tag      = descriptor_word[0][57:42];
    copy_tag = tag ^ 16'h8000;

    for (int d = descriptor_count; d > NUM_LANES; d--) begin
      descriptor_word[d] = descriptor_word[d - 1];
    end
    descriptor_word[NUM_LANES]        = descriptor_word[0];
    descriptor_word[NUM_LANES][57:42] = copy_tag;
    descriptor_word[NUM_LANES][95:64] = descriptor_word[NUM_LANES - 1][95:64];
    descriptor_count++;

    for (int s = 0; s < status_count; s++) begin
      if (status_word[s][59:44] == tag) begin
        status_word[status_count]        = status_word[s];
        status_word[status_count][59:44] = copy_tag;
        config_word[7]                   = config_word[7] + 64'd1;
        config_word[8]                   = config_word[8] + 64'(!status_word[s][60]);
        detected_count                  += int'(status_word[s][60]);
        status_count++;
        break;
      end
    end

    copies = 0;
    for (int s = 0; s < symbol_count; s++) begin
      if (symbol_word[s][45:30] == tag) begin
        copies++;
      end
    end
    if (symbol_count + copies > MAX_SYMBOLS) begin
      fail($sformatf("case %s: the repeated descriptor needs %0d symbol lines", case_name, symbol_count + copies));
    end
    listed = symbol_count;
    for (int s = 0; s < listed; s++) begin
      if (symbol_word[s][45:30] == tag) begin
        symbol_word[symbol_count]        = symbol_word[s];
        symbol_word[symbol_count][45:30] = copy_tag;
        symbol_count++;
      end
    end
  endtask

  task automatic clear_progress();
    for (int d = 0; d < MAX_DESCRIPTORS; d++) begin
      burst_symbols[d]     = 0;
      burst_last_seen[d]   = 1'b0;
      burst_status_seen[d] = 1'b0;
      burst_accepted[d]    = 1'b0;
      burst_aborted[d]     = 1'b0;
      burst_silenced[d]    = 1'b0;
      burst_full_edge[d]   = -1;
      burst_last_edge[d]   = -1;
    end
    for (int i = 0; i < TABLE_SIZE; i++) begin
      symbol_seen[i] = 1'b0;
    end
    statuses_read   = 0;
    bursts_finished = 0;
  endtask

  // THRESHOLD is raised to the median peak of the detected bursts, so that
  // about half of them are missed and the burst with that peak is detected
  // at equality. A missed burst keeps its search result and reports a
  // frequency of 0.
  logic [13:0] raised_threshold = '0;

  task automatic raise_threshold();
    int          burst;
    int          rank;
    logic [13:0] peak;

    raised_threshold = '0;
    for (int s = 0; s < status_count; s++) begin
      peak = status_word[s][43:30];
      rank = 0;
      for (int t = 0; t < status_count; t++) begin
        if (status_word[t][60] && (status_word[t][43:30] < peak || (status_word[t][43:30] == peak && t < s))) begin
          rank++;
        end
      end
      if (status_word[s][60] && rank == detected_count / 2) begin
        raised_threshold = peak;
      end
    end
    detected_count = 0;
    for (int s = 0; s < status_count; s++) begin
      burst = tag_burst[status_word[s][59:44]];
      if (status_word[s][43:30] < raised_threshold) begin
        status_word[s][60]   = 1'b0;
        status_word[s][15:0] = '0;
      end
      burst_detected[burst] = status_word[s][60];
      detected_count += int'(status_word[s][60]);
    end
    config_word[8] = 64'(status_count - detected_count);
  endtask

  // ---------------------------------------------------------------- drivers
  task automatic drive_ingress();
    logic [31:0] noise;
    logic [99:0] word;

    if (stream_on && stream_line < ingress_count) begin
      word        = ingress_word[stream_line];
      ing_valid   = word[96];
      ing_carrier = word[95:88];
      ing_time    = word[87:64];
      ing_data    = word[63:0];
      if (line_completes[stream_line] >= 0) begin
        burst_full_edge[line_completes[stream_line]] = half_cycle + 2;
      end
      windows_filling += line_fill_change[stream_line];
      stream_presented = stream_line;
      stream_line++;
    end else begin
      noise       = next_stream_random();
      ing_valid   = 1'b0;
      ing_carrier = noise[7:0];
      ing_time    = {noise[31:10], 2'b00};
      ing_data    = {noise, next_stream_random()};
      if (stream_on) begin
        stream_done = 1'b1;
      end
    end
  endtask

  task automatic drive_descriptor();
    logic [31:0] noise;

    if (desc_valid && desc_taken) begin
      if (verbose) begin
        $display("%0t descriptor %0d taken: %016h", $realtime, desc_next, desc_data);
      end
      burst_accepted[desc_next] = 1'b1;
      desc_valid = 1'b0;
      desc_taken = 1'b0;
      desc_early = 1'b0;
      desc_next++;
      desc_accepted++;
    end
    if (!desc_valid) begin
      if (desc_on && !desc_hold && desc_next < descriptor_count &&
          (desc_early || burst_line[desc_next] <= stream_presented)) begin
        desc_valid = 1'b1;
        desc_data  = descriptor_word[desc_next][63:0];
      end else begin
        noise     = next_stream_random();
        desc_data = {noise, next_stream_random()};
      end
    end
  endtask

  task automatic drive_symbol_ready();
    logic [31:0] noise;

    noise = next_stream_random();
    if (fill_hold && windows_filling > 0) begin
      sym_ready = 1'b0;
    end else if (hold_last) begin
      sym_ready = !sym_ready && !last_waiting;
    end else if (ready_half >= 0) begin
      sym_ready = half_cycle % 2 == ready_half;
    end else if (ready_period > 0) begin
      sym_ready = half_cycle % ready_period == 0;
    end else if (ready_stall > 0) begin
      sym_ready = 1'b0;
      ready_stall--;
    end else if (int'(noise[9:0]) < ready_stall_rate) begin
      sym_ready   = 1'b0;
      ready_stall = int'(noise[25:16]) % ready_stall_length;
    end else begin
      sym_ready = int'(noise[31:28]) >= ready_low_share;
    end
  endtask

  // ---------------------------------------------------------------- symbol checks
  // Nearest axis point of a soft symbol, I in the upper ten bits
  function automatic logic [1:0] decision(input logic [19:0] symbol);
    int in_phase;
    int quadrature;

    in_phase   = int'($signed(symbol[19:10]));
    quadrature = int'($signed(symbol[9:0]));
    if ((in_phase < 0 ? -in_phase : in_phase) >= (quadrature < 0 ? -quadrature : quadrature)) begin
      return in_phase >= 0 ? 2'd0 : 2'd2;
    end
    return quadrature >= 0 ? 2'd1 : 2'd3;
  endfunction

  task automatic check_transfer();
    int          burst;
    int          length;
    int          index;
    int          entry;
    logic [19:0] seen;

    burst = tag_burst[sym_tag];
    if (burst < 0) begin
      fail($sformatf("transfer with tag %04h, which no descriptor names", sym_tag));
      return;
    end
    length = burst_length[burst];
    if (burst_silenced[burst]) begin
      fail($sformatf("tag %04h sends after the reset that aborted it", sym_tag));
    end
    if (!burst_pre[burst] && !(burst_status[burst] >= 0 && burst_detected[burst])) begin
      fail($sformatf("tag %04h sends, but the burst is dropped, invalid or not detected", sym_tag));
    end
    if (burst_last_seen[burst]) begin
      fail($sformatf("tag %04h sends after its sym_last", sym_tag));
    end
    if (sym_index[1:0] != 2'b00 || int'(sym_index) >= length) begin
      fail($sformatf("tag %04h: sym_index %0d is not a multiple of 4 below L = %0d", sym_tag, sym_index, length));
    end
    if (sym_keep !== expected_keep(int'(sym_index), length)) begin
      fail($sformatf("tag %04h index %0d: sym_keep %b, expected %b for L = %0d", sym_tag, sym_index, sym_keep,
                     expected_keep(int'(sym_index), length), length));
    end

    for (int j = 0; j < 4; j++) begin
      seen = {sym_data[20 * j +: 10], sym_data[20 * j + 10 +: 10]};
      if (!sym_keep[j]) begin
        if (sym_data[20 * j +: 20] !== 20'd0) begin
          fail($sformatf("tag %04h index %0d: symbol %0d has keep 0 but data %05h", sym_tag, sym_index, j,
                         sym_data[20 * j +: 20]));
        end
      end else begin
        index = int'(sym_index) + j;
        entry = burst * INDEX_SPACE + index;
        if (symbol_seen[entry]) begin
          fail($sformatf("tag %04h: symbol %0d leaves twice", sym_tag, index));
        end
        if (!symbol_listed[entry]) begin
          fail($sformatf("tag %04h: symbol %0d sent, but no symbol of this burst is known", sym_tag, index));
        end
        if (seen !== expected_symbol[entry]) begin
          fail($sformatf("tag %04h symbol %0d: expected I %0d Q %0d, seen I %0d Q %0d", sym_tag, index,
                         $signed(expected_symbol[entry][19:10]), $signed(expected_symbol[entry][9:0]),
                         $signed(seen[19:10]), $signed(seen[9:0])));
        end
        if (burst_clean[burst] && decision(seen) != sent_code[entry]) begin
          fail($sformatf("tag %04h symbol %0d: I %0d Q %0d decides to code %0d, code %0d was sent", sym_tag, index,
                         $signed(seen[19:10]), $signed(seen[9:0]), decision(seen), sent_code[entry]));
        end
        symbol_seen[entry] = 1'b1;
        burst_symbols[burst]++;
      end
    end

    if (sym_last) begin
      if (burst_symbols[burst] != length) begin
        fail($sformatf("tag %04h: sym_last after %0d of %0d symbols", sym_tag, burst_symbols[burst], length));
      end
      burst_last_seen[burst] = 1'b1;
      burst_last_edge[burst] = half_cycle + 1;
      if (verbose) begin
        $display("%0t tag %04h sym_last", $realtime, sym_tag);
      end
      if (burst_status[burst] >= 0) begin
        bursts_finished++;
      end
    end else if (burst_symbols[burst] == length) begin
      fail($sformatf("tag %04h: the transfer that completes the burst lacks sym_last", sym_tag));
    end
    transfers++;
  endtask

  // ---------------------------------------------------------------- monitors
  // A port closes at the first clk_half edge that samples a reset behind it:
  // a handshake at that edge is no transfer, and the port's ready or valid is
  // low in the cycle after it. The symbol port and desc_ready close for any of
  // the three resets, the AXI4-Lite port for rst_half_n and rst_core_n.
  function automatic bit half_port_closed();
    return rst_half_n === 1'b0 || rst_core_n === 1'b0;
  endfunction

  function automatic bit any_port_closed();
    return half_port_closed() || rst_qtr_n === 1'b0;
  endfunction

  // Every burst in flight is aborted at the first edge of a reset: it must
  // send nothing after it, and it has no status unless its sym_last was taken.
  task automatic abort_in_flight();
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_accepted[d] && !burst_last_seen[d]) begin
        burst_aborted[d]  = 1'b1;
        burst_silenced[d] = 1'b1;
      end
    end
  endtask

  task automatic monitor_half();
    longint coming;
    bit     recent_reset;

    coming          = half_cycle + 1;
    half_was_closed = half_closed;
    any_was_closed  = any_closed;
    half_closed     = half_port_closed();
    any_closed      = any_port_closed();
    if (any_closed) begin
      samples_since_reset = 0;
    end else begin
      samples_since_reset++;
    end
    if (half_closed) begin
      status_clear_edge = coming;
    end
    if (any_closed && !any_was_closed) begin
      abort_in_flight();
    end
    recent_reset = samples_since_reset < 8;
    desc_ready_at[coming % 1024] = desc_ready === 1'b1;
    last_waiting = sym_valid === 1'b1 && sym_last === 1'b1 && !sym_ready;
    if (last_waiting) begin
      last_hold_cycles++;
    end else begin
      last_hold_cycles = 0;
    end

    if (!monitor_on) begin
      sym_held = 1'b0;
      b_held   = 1'b0;
      r_held   = 1'b0;
      return;
    end

    // Ports closed by a reset
    if (half_was_closed) begin
      if (s_axi_awready !== 1'b0) fail("s_axi_awready high after an edge that samples a reset");
      if (s_axi_wready !== 1'b0) fail("s_axi_wready high after an edge that samples a reset");
      if (s_axi_arready !== 1'b0) fail("s_axi_arready high after an edge that samples a reset");
      if (s_axi_bvalid !== 1'b0) fail("s_axi_bvalid high after an edge that samples a reset");
      if (s_axi_rvalid !== 1'b0) fail("s_axi_rvalid high after an edge that samples a reset");
    end
    if (any_was_closed) begin
      if (desc_ready !== 1'b0) fail("desc_ready high after an edge that samples a reset");
      if (sym_valid !== 1'b0) fail("sym_valid high after an edge that samples a reset");
    end
    if (half_closed) begin
      reads_outstanding  = 0;
      writes_outstanding = 0;
      aw_accepted        = 0;
      w_accepted         = 0;
    end

    // AXI responses
    if (s_axi_bresp !== 2'b00) fail($sformatf("s_axi_bresp is %b, always OKAY", s_axi_bresp));
    if (s_axi_rresp !== 2'b00) fail($sformatf("s_axi_rresp is %b, always OKAY", s_axi_rresp));
    if (b_held && !recent_reset && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_payload)) begin
      fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
    end
    if (r_held && !recent_reset && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== r_payload)) begin
      fail("s_axi_rvalid or s_axi_rdata changed before s_axi_rready");
    end
    if (s_axi_bvalid === 1'b1 && writes_outstanding == 0 && !recent_reset) begin
      fail("s_axi_bvalid without a performed write");
    end
    if (s_axi_rvalid === 1'b1 && reads_outstanding == 0 && !recent_reset) begin
      fail("s_axi_rvalid without an accepted read");
    end
    b_held    = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_held    = s_axi_rvalid === 1'b1 && !s_axi_rready;
    b_payload = s_axi_bresp;
    r_payload = {s_axi_rdata, s_axi_rresp};
    if (!half_closed) begin
      if (s_axi_bvalid === 1'b1 && s_axi_bready && writes_outstanding > 0) begin
        writes_outstanding--;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready && reads_outstanding > 0) begin
        reads_outstanding--;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        reads_outstanding++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_accepted++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_accepted++;
      end
      if (aw_accepted > 0 && w_accepted > 0) begin
        aw_accepted--;
        w_accepted--;
        writes_outstanding++;
      end
    end

    // Descriptor handshake
    if (desc_valid && desc_ready === 1'b1 && !any_closed) begin
      desc_taken = 1'b1;
    end

    // Symbol port
    if (idle_run && sym_valid !== 1'b0) begin
      fail("sym_valid high in the idle run");
    end
    if (sym_held && !recent_reset &&
        (sym_valid !== 1'b1 || {sym_data, sym_keep, sym_tag, sym_index, sym_last} !== sym_payload)) begin
      fail("sym_valid or its payload changed before sym_ready");
    end
    if (sym_valid === 1'b1 && sym_ready && !any_closed) begin
      check_transfer();
    end
    sym_held    = sym_valid === 1'b1 && !sym_ready;
    sym_payload = {sym_data, sym_keep, sym_tag, sym_index, sym_last};
  endtask

  always @(negedge clk_core) begin
    div_sync = phase == 2'd3;
    if (phase[0]) begin
      monitor_half();
    end else begin
      if (phase == 2'd0) begin
        drive_ingress();
      end
      drive_descriptor();
      drive_symbol_ready();
    end
  end

  // ---------------------------------------------------------------- AXI master
  // Accesses are served by one process from a short script, so that the
  // transaction code is built once and not at every call. A step word holds,
  // from the top: read delay, kind, read, read address, check, expected value,
  // write, write address, write data, strobes and the data lag.
  localparam int         SCRIPT_SIZE      = 160;
  localparam logic [1:0] STEP_ACCESS      = 2'd0;
  localparam logic [1:0] STEP_ZERO        = 2'd1;
  localparam logic [1:0] STEP_PROGRAMMING = 2'd2;

  logic [108:0] op_word               [SCRIPT_SIZE];
  logic [31:0]  op_data               [SCRIPT_SIZE];
  longint       op_read_edge          [SCRIPT_SIZE];
  longint       op_write_edge         [SCRIPT_SIZE];
  int           script_length         = 0;
  string        script_what           = "";
  bit           script_may_lose       = 1'b0;
  bit           script_lost           = 1'b0;
  int           request_number        = 0;
  int           reply_number          = 0;
  bit           response_stalls       = 1'b0;

  bit           request_read          = 1'b0;
  logic [11:0]  request_read_address  = '0;
  bit           request_write         = 1'b0;
  logic [11:0]  request_write_address = '0;
  logic [31:0]  request_write_data    = '0;
  logic [3:0]   request_write_strobe  = '0;
  int           request_data_lag      = 0;
  int           request_read_delay    = 0;
  logic [31:0]  reply_data            = '0;
  longint       reply_read_edge       = -1;
  longint       reply_write_edge      = -1;
  bit           reply_lost            = 1'b0;

  function automatic logic [108:0] step_expect(input logic [11:0] address, input logic [31:0] expected);
    return {STEP_ACCESS, 1'b1, address, 1'b1, expected, 1'b0, 12'd0, 32'd0, 4'd0, 8'd0};
  endfunction

  function automatic logic [108:0] step_write(input logic [11:0] address, input logic [31:0] data,
                                              input logic [3:0] strobe);
    return {STEP_ACCESS, 1'b0, 12'd0, 1'b0, 32'd0, 1'b1, address, data, strobe, 8'd0};
  endfunction

  function automatic logic [108:0] step_apart(input logic [11:0] address, input logic [31:0] data, input int lag);
    return {STEP_ACCESS, 1'b0, 12'd0, 1'b0, 32'd0, 1'b1, address, data, 4'hF, 8'(lag)};
  endfunction

  // Counters, then the status registers, which read 0 with an empty queue
  function automatic logic [11:0] zero_address(input int number);
    case (number)
      0:       return ADDRESS_BURSTS_DONE;
      1:       return ADDRESS_BURSTS_MISSED;
      2:       return ADDRESS_DROP_LATE;
      3:       return ADDRESS_DROP_TIMEOUT;
      4:       return ADDRESS_DESC_INVALID;
      5:       return ADDRESS_STATUS_LOST;
      6:       return ADDRESS_STATUS_COUNT;
      7:       return ADDRESS_STATUS_TAG;
      8:       return ADDRESS_STATUS_PEAK;
      default: return ADDRESS_STATUS_FREQ;
    endcase
  endfunction

  function automatic void script_start(input string what);
    script_length   = 0;
    script_what     = what;
    script_may_lose = 1'b0;
  endfunction

  function automatic void add_access(input bit do_read, input logic [11:0] read_address, input bit check,
                                     input logic [31:0] expected, input bit do_write,
                                     input logic [11:0] write_address, input logic [31:0] write_data,
                                     input logic [3:0] strobe, input int lag);
    op_word[script_length] = {STEP_ACCESS, do_read, read_address, check, expected, do_write, write_address,
                              write_data, strobe, 8'(lag)};
    script_length++;
  endfunction

  // A read and a write issued together, the read address held back for a few
  // cycles so that it can meet the write in the cycle in which it is performed
  function automatic void add_together(input logic [11:0] read_address, input logic [11:0] write_address,
                                       input logic [31:0] write_data, input int read_delay);
    add_access(1'b1, read_address, 1'b0, '0, 1'b1, write_address, write_data, 4'hF, 0);
    op_word[script_length - 1][108:105] = 4'(read_delay);
  endfunction

  function automatic void add_read(input logic [11:0] address);
    add_access(1'b1, address, 1'b0, '0, 1'b0, '0, '0, '0, 0);
  endfunction

  function automatic void add_expect(input logic [11:0] address, input logic [31:0] expected);
    add_access(1'b1, address, 1'b1, expected, 1'b0, '0, '0, '0, 0);
  endfunction

  function automatic void add_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    add_access(1'b0, '0, 1'b0, '0, 1'b1, address, data, strobe, 0);
  endfunction

  task automatic run_script();
    request_number++;
    wait (reply_number == request_number);
  endtask

  task automatic axi_serve();
    bit          ar_wait;
    bit          aw_wait;
    bit          w_wait;
    bit          r_wait;
    bit          b_wait;
    bit          ar_done;
    bit          write_done;
    bit          open;
    int          ar_delay;
    int          aw_delay;
    int          w_delay;
    int          waited;
    int          resets_at_start;
    longint      aw_edge;
    longint      w_edge;
    logic [31:0] noise;

    ar_wait          = request_read;
    r_wait           = request_read;
    aw_wait          = request_write;
    w_wait           = request_write;
    b_wait           = request_write;
    ar_delay         = request_read_delay;
    aw_delay         = request_data_lag < 0 ? -request_data_lag : 0;
    w_delay          = request_data_lag > 0 ? request_data_lag : 0;
    reply_data       = '0;
    reply_read_edge  = -1;
    reply_write_edge = -1;
    reply_lost       = 1'b0;
    aw_edge          = -1;
    w_edge           = -1;
    waited           = 0;
    resets_at_start  = reset_events;
    if (!at_half_drive()) begin
      half_drive();
    end

    while (ar_wait || aw_wait || w_wait || r_wait || b_wait) begin
      noise         = next_test_random();
      s_axi_arvalid = ar_wait && ar_delay == 0;
      s_axi_araddr  = s_axi_arvalid ? request_read_address : noise[11:0];
      s_axi_arprot  = noise[14:12];
      s_axi_awvalid = aw_wait && aw_delay == 0;
      s_axi_awaddr  = s_axi_awvalid ? request_write_address : noise[27:16];
      s_axi_awprot  = noise[30:28];
      s_axi_wvalid  = w_wait && w_delay == 0;
      s_axi_wdata   = s_axi_wvalid ? request_write_data : next_test_random();
      s_axi_wstrb   = s_axi_wvalid ? request_write_strobe : noise[3:0];
      s_axi_rready  = r_wait && !(response_stalls && noise[31]);
      s_axi_bready  = b_wait && !(response_stalls && noise[15]);

      half_sample();
      if (reset_events != resets_at_start) begin
        reply_lost = 1'b1;
        break;
      end
      open       = !half_port_closed();
      ar_done    = !ar_wait;
      write_done = !aw_wait && !w_wait;
      if (open && s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_wait         = 1'b0;
        reply_read_edge = half_cycle + 1;
      end
      if (open && s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_wait = 1'b0;
        aw_edge = half_cycle + 1;
      end
      if (open && s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_wait = 1'b0;
        w_edge = half_cycle + 1;
      end
      if (open && ar_done && r_wait && s_axi_rready && s_axi_rvalid === 1'b1) begin
        r_wait     = 1'b0;
        reply_data = s_axi_rdata;
      end
      if (open && write_done && b_wait && s_axi_bready && s_axi_bvalid === 1'b1) begin
        b_wait = 1'b0;
      end
      if (ar_delay > 0) ar_delay--;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI access (read %03h, write %03h) not completed in %0d clk_half cycles",
                       request_read ? request_read_address : 12'hFFF,
                       request_write ? request_write_address : 12'hFFF, AXI_LIMIT));
      end
      half_drive();
    end

    noise            = next_test_random();
    s_axi_arvalid    = 1'b0;
    s_axi_awvalid    = 1'b0;
    s_axi_wvalid     = 1'b0;
    s_axi_rready     = 1'b0;
    s_axi_bready     = 1'b0;
    s_axi_araddr     = noise[11:0];
    s_axi_awaddr     = noise[23:12];
    s_axi_wdata      = next_test_random();
    reply_write_edge = aw_edge > w_edge ? aw_edge : w_edge;
  endtask

  task automatic axi_serve_step(input logic [108:0] word, input int op, input int part);
    request_read          = word[102];
    request_read_address  = word[101:90];
    request_write         = word[56];
    request_write_address = word[55:44];
    request_write_data    = word[43:12];
    request_write_strobe  = word[11:8];
    request_data_lag      = int'($signed(word[7:0]));
    request_read_delay    = int'(word[108:105]);
    axi_serve();
    op_data[op]       = reply_data;
    op_read_edge[op]  = reply_read_edge;
    op_write_edge[op] = reply_write_edge;
    script_lost       = reply_lost;
    if (!reply_lost && word[89] && reply_data !== word[88:57]) begin
      fail($sformatf("%s %0d.%0d: register %03h reads %08h, expected %08h", script_what, op, part, word[101:90],
                     reply_data, word[88:57]));
    end
  endtask

  // Compound steps are expanded here, once, rather than at every call.
  task automatic axi_serve_script();
    logic [108:0] word;
    logic [108:0] step;
    int           parts;

    script_lost = 1'b0;
    for (int op = 0; op < script_length && !script_lost; op++) begin
      word  = op_word[op];
      parts = word[104:103] == STEP_ACCESS ? 1 : 10;
      for (int part = 0; part < parts && !script_lost; part++) begin
        if (word[104:103] == STEP_ZERO) begin
          step = step_expect(zero_address(part), 32'h0);
        end else if (word[104:103] == STEP_PROGRAMMING) begin
          step = programming_step(part);
        end else begin
          step = word;
        end
        axi_serve_step(step, op, part);
      end
    end
    if (script_lost && !script_may_lose) begin
      fail($sformatf("%s: access lost to a reset", script_what));
    end
  endtask

  initial begin : axi_server
    forever begin
      wait (request_number != reply_number);
      axi_serve_script();
      reply_number = request_number;
    end
  end

  // One access that a reset may cut short
  task automatic axi_access(input  bit          do_read,
                            input  logic [11:0] read_address,
                            input  bit          do_write,
                            input  logic [11:0] write_address,
                            input  logic [31:0] write_data,
                            input  logic [3:0]  write_strobe,
                            input  int          data_lag,
                            output logic [31:0] read_data,
                            output longint      read_edge,
                            output longint      write_edge,
                            output bit          lost);
    script_start("access");
    script_may_lose = 1'b1;
    add_access(do_read, read_address, 1'b0, '0, do_write, write_address, write_data, write_strobe, data_lag);
    run_script();
    read_data  = op_data[0];
    read_edge  = op_read_edge[0];
    write_edge = op_write_edge[0];
    lost       = script_lost;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint edge_taken);
    script_start("read");
    add_read(address);
    run_script();
    data       = op_data[0];
    edge_taken = op_read_edge[0];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    script_start("write");
    add_write(address, data, strobe);
    run_script();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    script_start(what);
    add_expect(address, expected);
    run_script();
  endtask

  // ---------------------------------------------------------------- register programming
  function automatic logic [108:0] programming_step(input int part);
    case (part)
      0:       return step_write(ADDRESS_UW_LO, config_word[0][31:0], 4'hF);
      1:       return step_write(ADDRESS_UW_HI, config_word[0][63:32], 4'hF);
      2:       return step_write(ADDRESS_THRESHOLD, config_word[1][31:0], 4'hF);
      3:       return step_write(ADDRESS_SLOT_TIMEOUT, config_word[2][31:0], 4'hF);
      4:       return step_write(ADDRESS_CONTROL, 32'h1, 4'hF);
      5:       return step_expect(ADDRESS_UW_LO, config_word[0][31:0]);
      6:       return step_expect(ADDRESS_UW_HI, config_word[0][63:32]);
      7:       return step_expect(ADDRESS_THRESHOLD, {18'd0, config_word[1][13:0]});
      8:       return step_expect(ADDRESS_SLOT_TIMEOUT, {16'd0, config_word[2][15:0]});
      default: return step_expect(ADDRESS_CONTROL, 32'h1);
    endcase
  endfunction

  function automatic void add_programming();
    op_word[script_length] = {STEP_PROGRAMMING, 103'd0};
    script_length++;
  endfunction

  task automatic program_registers();
    script_start("programming");
    add_programming();
    run_script();
  endtask

  function automatic void add_counters_zero();
    op_word[script_length] = {STEP_ZERO, 103'd0};
    script_length++;
  endfunction

  task automatic check_counters_zero(input string what);
    script_start(what);
    add_counters_zero();
    run_script();
  endtask

  // ---------------------------------------------------------------- status queue
  // A status that software can read belongs to a burst whose sym_last was
  // taken at or before the edge at which the read was accepted.
  task automatic check_status(input logic [31:0] tag_word, input logic [31:0] peak_word, input logic [31:0] frequency_word,
                              input longint read_edge);
    int          burst;
    logic [63:0] expected;
    logic [15:0] error;

    if (tag_word[31:17] != 0 || peak_word[26:25] != 0 || peak_word[15:14] != 0 || frequency_word[31:16] != 0) begin
      fail($sformatf("status words %08h %08h %08h have bits set outside their fields", tag_word, peak_word,
                     frequency_word));
    end
    burst = tag_burst[tag_word[15:0]];
    if (burst < 0) begin
      fail($sformatf("status for tag %04h, which no descriptor names", tag_word[15:0]));
      return;
    end
    if (burst_status_seen[burst]) begin
      fail($sformatf("second status for tag %04h", tag_word[15:0]));
    end
    burst_status_seen[burst] = 1'b1;
    if (verbose) begin
      $display("%0t status %08h %08h %08h", $realtime, tag_word, peak_word, frequency_word);
    end
    if (tag_word[16] && !(burst_last_seen[burst] && burst_last_edge[burst] <= read_edge)) begin
      fail($sformatf("status of tag %04h read at edge %0d, before its sym_last was taken", tag_word[15:0], read_edge));
    end
    if (burst_status[burst] < 0) begin
      if (burst_pre[burst] && !burst_silenced[burst]) begin
        return;
      end
      fail($sformatf("status for tag %04h, whose burst has none", tag_word[15:0]));
    end
    expected = status_word[burst_status[burst]];
    if (tag_word[16] !== expected[60] || peak_word[13:0] !== expected[43:30] ||
        peak_word[24:16] !== expected[29:21] || peak_word[31:27] !== expected[20:16] ||
        frequency_word[15:0] !== expected[15:0]) begin
      fail($sformatf("status of tag %04h: expected detected %0d peak %0d timing %0d bin %0d F %0d, seen %0d %0d %0d %0d %0d",
                     tag_word[15:0], expected[60], expected[43:30], expected[29:21], expected[20:16],
                     $signed(expected[15:0]), tag_word[16], peak_word[13:0], peak_word[24:16], peak_word[31:27],
                     $signed(frequency_word[15:0])));
    end
    error = frequency_word[15:0] - burst_offset[burst];
    if (burst_clean[burst] && tag_word[16] && ($signed(error) > OFFSET_TOLERANCE || $signed(error) < -OFFSET_TOLERANCE)) begin
      fail($sformatf("tag %04h: F %0d, the burst was sent with %0d", tag_word[15:0], $signed(frequency_word[15:0]),
                     $signed(burst_offset[burst])));
    end
    statuses_read++;
  endtask

  // The pop goes out together with a second read of STATUS_TAG, so that the
  // collision of a pop and a read is exercised on every entry.
  task automatic read_status_entry(output bit lost);
    script_start("status entry");
    script_may_lose = 1'b1;
    add_read(ADDRESS_STATUS_TAG);
    add_read(ADDRESS_STATUS_PEAK);
    add_read(ADDRESS_STATUS_FREQ);
    add_together(ADDRESS_STATUS_TAG, ADDRESS_STATUS_POP, next_test_random(), statuses_read % 3);
    run_script();
    lost = script_lost;
    if (lost) return;
    if (op_read_edge[3] <= op_write_edge[3] && op_data[3] !== op_data[0]) begin
      fail($sformatf("STATUS_TAG read with its pop returns %08h, the head before the pop is %08h", op_data[3],
                     op_data[0]));
    end
    if (op_read_edge[3] == op_write_edge[3]) begin
      collisions++;
    end
    check_status(op_data[0], op_data[1], op_data[2], op_read_edge[0]);
  endtask

  logic [31:0] slots_seen = '0;

  task automatic drain_statuses();
    logic [31:0] count;
    logic [31:0] done;
    longint      done_edge;
    bit          lost;

    script_start("status count");
    script_may_lose = 1'b1;
    add_read(ADDRESS_SLOT_BUSY);
    add_read(ADDRESS_STATUS_COUNT);
    if (count_lasts) begin
      add_read(ADDRESS_BURSTS_DONE);
    end
    run_script();
    if (script_lost) return;
    count = op_data[1];
    if (op_data[0][31:16] != 0 || count > STATUS_DEPTH) begin
      fail($sformatf("SLOT_BUSY reads %08h and STATUS_COUNT %0d", op_data[0], count));
    end
    done       = op_data[2];
    done_edge  = op_read_edge[2];
    if (verbose && op_data[0] != slots_seen) begin
      $display("%0t SLOT_BUSY %04h", $realtime, op_data[0]);
    end
    slots_seen = op_data[0];
    repeat (int'(count)) begin
      read_status_entry(lost);
      if (lost) return;
    end
    if (count_lasts && done > lasts_before(done_edge)) begin
      fail($sformatf("BURSTS_DONE reads %0d at edge %0d, when %0d sym_last had been taken", done, done_edge,
                     lasts_before(done_edge)));
    end
  endtask

  // ---------------------------------------------------------------- lane busy time
  // Busy time is measured from the ports, by polling LANE_BUSY between status
  // reads: each poll credits every busy lane with the clk_half cycles since the
  // previous poll. The polls are a few clk_half cycles apart against bursts of
  // thousands, so the error is well under one percent.
  bit          busy_measure  = 1'b0;
  longint      busy_last_edge = -1;
  longint      busy_half [NUM_LANES];
  int          serve_steps   = 0;
  logic [31:0] busy_seen     = '0;

  // Once every lane has just started its search, THRESHOLD and the unique word
  // are changed and restored. The bursts that run meanwhile keep the values
  // they started with. The change is held for DISTURB_HOLD clk_half cycles,
  // past the end of every search (2,335 clk_core cycles), so that a search
  // that compared against the live THRESHOLD would report a miss. The next
  // round of windows completes about 2,560 clk_half cycles after this one,
  // so no lane can take a new burst in the time.
  localparam int DISTURB_HOLD = 1300;

  bit disturb_armed = 1'b0;

  task automatic disturb_running_bursts();
    disturb_armed = 1'b0;
    script_start("registers changed under running bursts");
    add_write(ADDRESS_THRESHOLD, 32'h0000_3FFF, 4'hF);
    add_write(ADDRESS_UW_LO, ~config_word[0][31:0], 4'hF);
    add_write(ADDRESS_UW_HI, ~config_word[0][63:32], 4'hF);
    run_script();
    half_cycles(DISTURB_HOLD);
    script_start("registers restored");
    add_programming();
    run_script();
  endtask

  // ---------------------------------------------------------------- search window
  // The lane's sign-off power is taken while all eight lanes search the first
  // round of the workload. The window opens SEARCH_LEAD clk_core cycles after
  // the first poll that finds every lane busy, which covers the command, the
  // start and the first read of the last lane, and lasts SEARCH_WINDOW
  // cycles. No lane was busy at the poll before, and the correlator of each
  // lane runs for 2,240 clk_core cycles after that lane's start, so the
  // window lies inside every search as long as the two polls are at most
  // SEARCH_SPREAD cycles apart.
  localparam int SEARCH_LEAD   = 150;
  localparam int SEARCH_WINDOW = 2000;
  localparam int SEARCH_SPREAD = 2240 - SEARCH_WINDOW - SEARCH_LEAD;

  bit  window_watch     = 1'b0;
  real idle_poll_ns     = -1.0;
  real search_start_ns  = -1.0;

  task automatic watch_search_window(input logic [31:0] busy, input real poll_ns);
    if (busy[NUM_LANES-1:0] == '0) begin
      idle_poll_ns = poll_ns;
    end else if (busy[NUM_LANES-1:0] == '1) begin
      if (idle_poll_ns < 0.0 || $realtime - idle_poll_ns > period_ns * SEARCH_SPREAD) begin
        fail($sformatf("all lanes busy at %0.1f ns, but the last poll with none busy was at %0.1f ns",
                       $realtime, idle_poll_ns));
      end
      search_start_ns = $realtime + period_ns * SEARCH_LEAD;
      window_watch    = 1'b0;
    end
  endtask

  task automatic serve_step();
    logic [31:0] busy;
    longint      read_edge;
    longint      write_edge;
    bit          lost;
    real         poll_ns;

    poll_ns = $realtime;
    axi_access(1'b1, ADDRESS_LANE_BUSY, 1'b0, '0, '0, '0, 0, busy, read_edge, write_edge, lost);
    if (!lost) begin
      if (busy[31:NUM_LANES] != 0) begin
        fail($sformatf("LANE_BUSY reads %08h", busy));
      end
      if (window_watch) begin
        watch_search_window(busy, poll_ns);
      end
      if (verbose && busy != busy_seen) begin
        $display("%0t LANE_BUSY %02h", $realtime, busy);
      end
      busy_seen = busy;
      if (disturb_armed && busy[NUM_LANES-1:0] == '1) begin
        disturb_running_bursts();
      end
      if (busy_measure && busy_last_edge >= 0) begin
        for (int i = 0; i < NUM_LANES; i++) begin
          if (busy[i]) begin
            busy_half[i] += read_edge - busy_last_edge;
          end
        end
      end
      busy_last_edge = read_edge;
    end
    if (serve_steps % 4 == 0 && !statuses_held) begin
      drain_statuses();
    end
    serve_steps++;
  endtask

  function automatic real capacity_ratio();
    longint total;

    total = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      total += busy_half[i];
    end
    if (total == 0) begin
      return 0.0;
    end
    return 8.0 * real'(2 * ingress_count) / real'(total);
  endfunction

  // ---------------------------------------------------------------- case run
  task automatic start_stream(input bit with_descriptors);
    stream_line      = 0;
    stream_presented = -1;
    stream_done      = 1'b0;
    windows_filling  = 0;
    desc_next        = 0;
    desc_accepted    = 0;
    desc_hold        = 1'b0;
    desc_early       = 1'b0;
    desc_on          = with_descriptors;
    for (int i = 0; i < NUM_LANES; i++) begin
      busy_half[i] = 0;
    end
    busy_last_edge = -1;
    busy_measure   = 1'b1;
    qtr_drive();
    stream_start_edge = half_cycle;
    stream_on         = 1'b1;
  endtask

  // Serve until every expected status and burst is in, then until slots and
  // lanes are idle, then for a quiet while in which nothing more may come.
  task automatic finish_case();
    longint guard_end;
    int     stage;
    int     kept;
    bit     overflow;

    stage     = 0;
    guard_end = -1;
    overflow  = statuses_held;
    kept      = status_count < STATUS_DEPTH ? status_count : STATUS_DEPTH;
    while (stage < 3) begin
      serve_step();
      if (stage == 0 && stream_done && desc_next == descriptor_count &&
          (statuses_held || statuses_read == status_count) && bursts_finished == detected_count) begin
        stage        = 1;
        busy_measure = 1'b0;
      end
      if (stage == 1) begin
        script_start("idle");
        add_read(ADDRESS_SLOT_BUSY);
        add_read(ADDRESS_LANE_BUSY);
        run_script();
        if (op_data[0] == 0 && op_data[1] == 0) begin
          stage     = 2;
          guard_end = half_cycle + 400;
        end
      end
      if (stage == 2 && half_cycle >= guard_end) begin
        stage = 3;
      end
    end
    stream_on = 1'b0;
    desc_on   = 1'b0;

    // Statuses left unread until now: the first sixteen are kept, the rest lost
    if (overflow) begin
      script_start("status queue after an overflow");
      add_expect(ADDRESS_STATUS_COUNT, kept);
      add_expect(ADDRESS_STATUS_LOST, status_count - kept);
      add_expect(ADDRESS_BURSTS_DONE, kept);
      run_script();
      statuses_held = 1'b0;
      drain_statuses();
      if (statuses_read != kept) begin
        fail($sformatf("%0d statuses read after an overflow, expected %0d", statuses_read, kept));
      end
    end

    if (!overflow) begin
      check_burst_ends();
    end

    script_start("counters at the end");
    add_expect(ADDRESS_BURSTS_DONE, overflow ? kept : config_word[7][31:0]);
    add_expect(ADDRESS_BURSTS_MISSED, config_word[8][31:0]);
    add_expect(ADDRESS_DROP_LATE, config_word[9][31:0]);
    add_expect(ADDRESS_DROP_TIMEOUT, config_word[10][31:0]);
    add_expect(ADDRESS_DESC_INVALID, config_word[11][31:0]);
    add_expect(ADDRESS_STATUS_LOST, overflow ? status_count - kept : 0);
    add_expect(ADDRESS_STATUS_COUNT, 32'h0);
    add_expect(ADDRESS_SLOT_BUSY, 32'h0);
    add_expect(ADDRESS_LANE_BUSY, 32'h0);
    run_script();
  endtask

  // The workload's last burst ends about IDLE_TAIL clk_half cycles after its
  // stream, so the idle run polls for as long again before it ends.
  localparam int IDLE_TAIL = 3000;

  task automatic run_idle();
    longint idle_end;

    idle_end = -1;
    while (idle_end < 0 || half_cycle < idle_end) begin
      script_start("idle poll");
      add_expect(ADDRESS_LANE_BUSY, 32'h0);
      add_expect(ADDRESS_SLOT_BUSY, 32'h0);
      add_expect(ADDRESS_STATUS_COUNT, 32'h0);
      run_script();
      if (idle_end < 0 && stream_done) begin
        idle_end = half_cycle + IDLE_TAIL;
      end
    end
    stream_on = 1'b0;
    desc_on   = 1'b0;
    if (desc_accepted != 0) begin
      fail($sformatf("%0d descriptors taken in the idle run", desc_accepted));
    end
    check_counters_zero("counters after the idle run");
  endtask

  task automatic report_figures(input string ratio_name, input bit cycles);
    longint fastest;
    longint slowest;
    longint span;

    fastest = -1;
    slowest = -1;
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_last_edge[d] >= 0 && burst_full_edge[d] >= 0) begin
        span = 2 * (burst_last_edge[d] - burst_full_edge[d]);
        if (fastest < 0 || span < fastest) fastest = span;
        if (slowest < 0 || span > slowest) slowest = span;
      end
    end
    $display("FIGURE %s %0.3f", ratio_name, capacity_ratio());
    if (cycles) begin
      $display("FIGURE burst_cycles %0d", fastest);
      $display("FIGURE burst_cycles_max %0d", slowest);
    end
  endtask

  // ---------------------------------------------------------------- resets
  task automatic set_reset(input int kind, input logic level);
    if (kind == RESET_CORE || kind == RESET_ALL) begin
      rst_core_n = level;
    end
    if (kind == RESET_HALF || kind == RESET_HALF_QTR || kind == RESET_ALL) begin
      rst_half_n = level;
    end
    if (kind == RESET_QTR || kind == RESET_HALF_QTR || kind == RESET_ALL) begin
      rst_qtr_n = level;
    end
    if (!level) begin
      reset_assert_edge = half_cycle;
      if (kind != RESET_QTR) begin
        reset_events++;
      end
    end else begin
      reset_release_edge = half_cycle;
    end
  endtask

  task automatic drive_reset(input int kind, input logic level);
    qtr_drive();
    set_reset(kind, level);
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n  = 1'b0;
    reset_events++;
    half_cycles(16);
    monitor_on = 1'b1;
    half_cycles(24);
    qtr_drive();
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n  = 1'b1;
    wait_desc_ready(200, "after the first reset");
  endtask

  task automatic wait_desc_ready(input int limit, input string what);
    longint deadline;

    deadline = half_cycle + limit;
    while (desc_ready !== 1'b1) begin
      if (half_cycle > deadline) begin
        fail($sformatf("desc_ready still low %0d clk_half cycles %s", limit, what));
      end
      half_sample();
    end
  endtask

  // Until the descriptor held since the reset is taken, a busy slot or lane
  // read over AXI must find desc_ready low. SLOT_BUSY and LANE_BUSY may lag
  // the slot states by a few cycles, so desc_ready is judged four clk_half
  // cycles ahead of the read.
  task automatic watch_slots_after_reset();
    logic [31:0] slots;
    logic [31:0] lanes;
    longint      slots_edge;
    longint      lanes_edge;
    longint      deadline;

    deadline = half_cycle + 600;
    while (desc_early && desc_next < descriptor_count) begin
      axi_read(ADDRESS_SLOT_BUSY, slots, slots_edge);
      axi_read(ADDRESS_LANE_BUSY, lanes, lanes_edge);
      if (slots != 0 && desc_ready_at[(slots_edge - 4) % 1024]) begin
        fail($sformatf("desc_ready high after a reset while SLOT_BUSY reads %04h", slots));
      end
      if (lanes != 0 && desc_ready_at[(lanes_edge - 4) % 1024]) begin
        fail($sformatf("desc_ready high after a reset while LANE_BUSY reads %02h", lanes));
      end
      if (half_cycle > deadline) begin
        fail($sformatf("descriptor not taken 600 clk_half cycles after a reset (slots %04h, lanes %02h)", slots,
                       lanes));
      end
    end
  endtask

  // An access presented in the drive phase of a reset meets its first edge
  // with every ready high. It must be taken only after the reset, and once.
  task automatic access_across_reset(input int kind, input int hold_qtr);
    logic [31:0] read_data;
    longint      read_edge;
    longint      write_edge;
    bit          lost;

    fork
      begin
        axi_access(1'b1, ADDRESS_UW_HI, 1'b1, ADDRESS_UW_LO, config_word[0][31:0], 4'hF, 0, read_data, read_edge,
                   write_edge, lost);
      end
      begin
        repeat (hold_qtr) begin
          qtr_drive();
        end
        set_reset(kind, 1'b1);
      end
    join
    if (lost) begin
      fail("access presented during the reset was lost");
    end
    if (read_edge <= reset_release_edge || write_edge <= reset_release_edge) begin
      fail($sformatf("access accepted during the reset (read at edge %0d, write at edge %0d, released at %0d)",
                     read_edge, write_edge, reset_release_edge));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("UW_HI reads %08h after the reset, expected 0", read_data));
    end
  endtask

  // Scan shift entered at once, whatever the block is doing. The shift clock
  // takes over the root only while clk_core is low, so that the change of
  // mode makes no extra edge on either clock.
  task automatic scan_shift();
    @(negedge clk_core);
    #(quarter_ns);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_in = next_test_random();
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
    #5.0;
    @(negedge clk_core);
    #(quarter_ns);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  endtask

  task automatic run_reset(input int kind);
    logic [31:0] counts_before [5];
    logic [2:0]  accepted;
    logic [31:0] read_data;
    longint      read_edge;
    longint      write_edge;
    bit          lost;
    logic [11:0] counter_address [5];

    counter_address[0] = ADDRESS_BURSTS_DONE;
    counter_address[1] = ADDRESS_BURSTS_MISSED;
    counter_address[2] = ADDRESS_DROP_LATE;
    counter_address[3] = ADDRESS_DROP_TIMEOUT;
    counter_address[4] = ADDRESS_DESC_INVALID;
    if (reset_line == 0) begin
      fail($sformatf("case %s has no reset line", case_name));
    end

    while (stream_presented < reset_line - 80) begin
      half_drive();
    end
    script_start("counters before the reset");
    for (int i = 0; i < 5; i++) begin
      add_read(counter_address[i]);
    end
    run_script();
    for (int i = 0; i < 5; i++) begin
      counts_before[i] = op_data[i];
    end
    while (stream_presented < reset_line) begin
      half_drive();
    end

    // Transaction in flight at the reset
    if (kind == RESET_CORE || kind == RESET_HALF) begin
      half_drive();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = ADDRESS_UW_LO;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = ADDRESS_UW_LO;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = config_word[0][31:0];
      s_axi_wstrb   = 4'hF;
      s_axi_rready  = 1'b0;
      s_axi_bready  = 1'b0;
      for (int waited = 0; s_axi_arvalid || s_axi_awvalid || s_axi_wvalid; waited++) begin
        half_sample();
        accepted = {s_axi_arvalid && s_axi_arready === 1'b1, s_axi_awvalid && s_axi_awready === 1'b1,
                    s_axi_wvalid && s_axi_wready === 1'b1};
        half_drive();
        if (accepted[2]) s_axi_arvalid = 1'b0;
        if (accepted[1]) s_axi_awvalid = 1'b0;
        if (accepted[0]) s_axi_wvalid = 1'b0;
        if (waited > AXI_LIMIT) fail("AXI access before the reset not accepted");
      end
    end

    // Reset in mid-traffic, or scan shift followed by the three resets. The
    // next descriptor and the ready of both responses meet its first edge.
    desc_hold = 1'b1;
    if (kind == RESET_SHIFT) begin
      monitor_on = 1'b0;
      scan_shift();
      drive_reset(RESET_ALL, 1'b0);
    end else begin
      drive_reset(kind, 1'b0);
    end
    desc_early   = 1'b1;
    desc_hold    = 1'b0;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    half_cycles(QTR_RESET_SETTLE + 1);
    monitor_on = 1'b1;

    // The counters are kept, not cleared, so that a descriptor taken at the
    // first edge of the reset, which is discarded early in it, is counted.
    if (kind == RESET_QTR) begin
      script_start("registers through rst_qtr_n");
      add_expect(ADDRESS_UW_LO, config_word[0][31:0]);
      add_expect(ADDRESS_UW_HI, config_word[0][63:32]);
      add_expect(ADDRESS_THRESHOLD, {18'd0, config_word[1][13:0]});
      add_expect(ADDRESS_SLOT_TIMEOUT, {16'd0, config_word[2][15:0]});
      add_expect(ADDRESS_CONTROL, 32'h1);
      for (int i = 0; i < 5; i++) begin
        add_read(counter_address[i]);
      end
      add_write(ADDRESS_UW_LO, ~config_word[0][31:0], 4'hF);
      add_expect(ADDRESS_UW_LO, ~config_word[0][31:0]);
      add_write(ADDRESS_UW_LO, config_word[0][31:0], 4'hF);
      add_expect(ADDRESS_UW_LO, config_word[0][31:0]);
      run_script();
      for (int i = 0; i < 5; i++) begin
        if (op_data[5 + i] < counts_before[i]) begin
          fail($sformatf("counter %03h fell from %0d to %0d through rst_qtr_n", counter_address[i], counts_before[i],
                         op_data[5 + i]));
        end
      end
      while (half_cycle < reset_assert_edge + RESET_HOLD_HALF) begin
        half_drive();
      end
      drive_reset(kind, 1'b1);
    end else begin
      // Access held across the end of the reset
      fork
        begin
          axi_access(1'b1, ADDRESS_UW_HI, 1'b1, ADDRESS_UW_LO, config_word[0][31:0], 4'hF, 0, read_data,
                     read_edge, write_edge, lost);
        end
        begin
          half_cycles(RESET_HOLD_HALF - QTR_RESET_SETTLE - 1);
          drive_reset(kind == RESET_SHIFT ? RESET_ALL : kind, 1'b1);
        end
      join
      if (lost) begin
        fail("access presented during the reset was lost");
      end
      if (read_edge <= reset_release_edge || write_edge <= reset_release_edge) begin
        fail("access accepted during the reset");
      end
      if (read_data !== 32'h0) begin
        fail($sformatf("UW_HI reads %08h after the reset, expected 0", read_data));
      end
    end

    // After the reset
    watch_slots_after_reset();
    if (kind != RESET_QTR) begin
      script_start("registers after the reset");
      add_expect(ADDRESS_UW_LO, config_word[0][31:0]);
      add_expect(ADDRESS_CONTROL, 32'h0);
      add_expect(ADDRESS_THRESHOLD, THRESHOLD_RESET);
      add_expect(ADDRESS_SLOT_TIMEOUT, SLOT_TIMEOUT_RESET);
      add_counters_zero();
      add_programming();
      run_script();
    end
  endtask

  // ---------------------------------------------------------------- finish passes
  // The finish case runs again and again after the reset case: first freely,
  // to learn the edge of each burst's last transfer, then with a reset whose
  // first edge falls OFFSET_FIRST to OFFSET_LAST edges from those last
  // transfers, then with the last transfer held at the port while the status
  // queue is read. Each pass starts with the same reset at idle, so that the
  // passes run alike up to their own reset.
  localparam int FINISH_FREE   = 0;
  localparam int FINISH_TIMED  = 1;
  localparam int FINISH_HELD   = 2;
  localparam int OFFSET_FIRST  = -14;
  localparam int OFFSET_LAST   = 4;
  localparam int TIMED_PASSES  = 6;
  localparam int OPENING_LINE  = 4;
  localparam int OPENING_HOLD  = 2;
  localparam int HELD_WAIT     = 64;

  bit     timed_reset_done  = 1'b0;
  longint finish_reference  [MAX_DESCRIPTORS];
  longint sweep_edge        [TIMED_PASSES];
  bit     offset_covered    [OFFSET_LAST - OFFSET_FIRST + 1];

  function automatic int lasts_before(input longint edge_taken);
    int count;

    count = 0;
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_last_seen[d] && burst_last_edge[d] <= edge_taken && burst_last_edge[d] > status_clear_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Either the sym_last of a burst is taken and its status is queued and
  // counted, or none of these happens. A status cleared by rst_half_n or
  // rst_core_n after its sym_last cannot be read.
  task automatic check_burst_ends();
    for (int d = 0; d < descriptor_count; d++) begin
      if (burst_last_seen[d] && !burst_status_seen[d] && burst_last_edge[d] > status_clear_edge) begin
        fail($sformatf("tag %04h: sym_last taken at edge %0d, but no status was queued", burst_tag[d],
                       burst_last_edge[d]));
      end
    end
  endtask

  // Reset at idle at the start of the stream, with the first descriptor and,
  // where the reset closes AXI4-Lite, an access presented at its first edge
  task automatic opening_reset(input int kind);
    while (stream_presented < OPENING_LINE) begin
      half_drive();
    end
    qtr_drive();
    set_reset(kind, 1'b0);
    desc_early = 1'b1;
    if (kind == RESET_QTR) begin
      repeat (OPENING_HOLD) begin
        qtr_drive();
      end
      set_reset(kind, 1'b1);
    end else begin
      access_across_reset(kind, OPENING_HOLD);
    end
    script_start("registers after the opening reset");
    add_programming();
    add_write(ADDRESS_CONTROL, 32'h3, 4'hF);
    add_counters_zero();
    run_script();
  endtask

  task automatic timed_reset(input int kind, input longint first_edge, input int hold_qtr);
    do begin
      qtr_drive();
    end while (half_cycle + 1 < first_edge);
    if (half_cycle + 1 != first_edge) begin
      fail($sformatf("no clk_qtr drive point before edge %0d", first_edge));
    end
    set_reset(kind, 1'b0);
    repeat (hold_qtr) begin
      qtr_drive();
    end
    set_reset(kind, 1'b1);
    timed_reset_done = 1'b1;
  endtask

  task automatic finish_pass(input int kind, input int mode, input longint offset_edge, input int hold_qtr);
    bit     reset_done;
    bit     traffic_done;
    int     finished;
    longint guard_end;

    clear_progress();
    if (verbose) begin
      $display("%0t finish pass: reset %0d, mode %0d, first reset edge %0d after the stream start, %0d clk_qtr cycles",
               $realtime, kind, mode, offset_edge, hold_qtr);
    end
    ready_period     = mode == FINISH_HELD ? 0 : 1;
    ready_half       = -1;
    fill_hold        = 1'b0;
    hold_last        = mode == FINISH_HELD;
    timed_reset_done = 1'b0;
    start_stream(1'b1);
    opening_reset(kind);
    count_lasts = 1'b1;
    if (mode == FINISH_TIMED) begin
      fork
        timed_reset(kind, stream_start_edge + offset_edge, hold_qtr);
      join_none
    end

    // Traffic until every burst has finished or been aborted
    reset_done   = mode == FINISH_FREE;
    traffic_done = 1'b0;
    while (!traffic_done) begin
      serve_step();
      if (mode == FINISH_TIMED) begin
        reset_done = timed_reset_done;
      end
      if (mode == FINISH_HELD && !reset_done && last_hold_cycles >= HELD_WAIT) begin
        drain_statuses();
        drive_reset(kind, 1'b0);
        repeat (hold_qtr) begin
          qtr_drive();
        end
        set_reset(kind, 1'b1);
        hold_last  = 1'b0;
        reset_done = 1'b1;
      end
      traffic_done = reset_done && desc_next == descriptor_count;
      for (int d = 0; d < descriptor_count; d++) begin
        if (!burst_last_seen[d] && !burst_aborted[d]) begin
          traffic_done = 1'b0;
        end
      end
      if (mode == FINISH_FREE && statuses_read != descriptor_count) begin
        traffic_done = 1'b0;
      end
    end

    // Idle, then quiet for a while
    guard_end = -1;
    while (guard_end < 0 || half_cycle < guard_end) begin
      serve_step();
      script_start("idle after a finish pass");
      add_read(ADDRESS_SLOT_BUSY);
      add_read(ADDRESS_LANE_BUSY);
      run_script();
      if (guard_end < 0 && op_data[0] == 0 && op_data[1] == 0) begin
        guard_end = half_cycle + 400;
      end
    end
    drain_statuses();
    count_lasts = 1'b0;
    hold_last   = 1'b0;
    stream_on   = 1'b0;
    desc_on     = 1'b0;

    check_burst_ends();
    finished = lasts_before(half_cycle);
    if (mode == FINISH_FREE && finished != descriptor_count) begin
      fail($sformatf("%0d of %0d bursts finished without a reset", finished, descriptor_count));
    end
    script_start("counters after a finish pass");
    add_expect(ADDRESS_BURSTS_DONE, finished);
    add_expect(ADDRESS_BURSTS_MISSED, 32'h0);
    add_expect(ADDRESS_DROP_LATE, 32'h0);
    add_expect(ADDRESS_DROP_TIMEOUT, 32'h0);
    add_expect(ADDRESS_DESC_INVALID, 32'h0);
    add_expect(ADDRESS_STATUS_LOST, 32'h0);
    add_expect(ADDRESS_STATUS_COUNT, 32'h0);
    add_expect(ADDRESS_SLOT_BUSY, 32'h0);
    add_expect(ADDRESS_LANE_BUSY, 32'h0);
    run_script();
  endtask

  // Reset edges, relative to the start of the stream, that together cover
  // the most offsets from the last transfers of the free pass. A reset is
  // first sampled at the clk_half edge in the middle of a clk_qtr period, so
  // an edge of the other parity cannot be chosen.
  task automatic plan_sweep();
    longint earliest;
    longint latest;
    longint best_edge;
    int     best_gain;
    int     gain;
    int     offset;
    bit     counted [OFFSET_LAST - OFFSET_FIRST + 1];

    earliest = finish_reference[0];
    latest   = finish_reference[0];
    for (int d = 1; d < descriptor_count; d++) begin
      if (finish_reference[d] < earliest) earliest = finish_reference[d];
      if (finish_reference[d] > latest) latest = finish_reference[d];
    end
    for (int o = 0; o <= OFFSET_LAST - OFFSET_FIRST; o++) begin
      offset_covered[o] = 1'b0;
    end
    for (int p = 0; p < TIMED_PASSES; p++) begin
      best_edge = -1;
      best_gain = 0;
      for (longint e = earliest + OFFSET_FIRST; e <= latest + OFFSET_LAST; e++) begin
        if (e[0] == stream_start_edge[0]) continue;
        for (int o = 0; o <= OFFSET_LAST - OFFSET_FIRST; o++) begin
          counted[o] = 1'b0;
        end
        gain = 0;
        for (int d = 0; d < descriptor_count; d++) begin
          offset = int'(e - finish_reference[d]);
          if (offset >= OFFSET_FIRST && offset <= OFFSET_LAST && !offset_covered[offset - OFFSET_FIRST] &&
              !counted[offset - OFFSET_FIRST]) begin
            counted[offset - OFFSET_FIRST] = 1'b1;
            gain++;
          end
        end
        if (gain > best_gain) begin
          best_gain = gain;
          best_edge = e;
        end
      end
      sweep_edge[p] = best_edge;
      if (best_edge >= 0) begin
        for (int d = 0; d < descriptor_count; d++) begin
          offset = int'(best_edge - finish_reference[d]);
          if (offset >= OFFSET_FIRST && offset <= OFFSET_LAST) begin
            offset_covered[offset - OFFSET_FIRST] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic run_finish_passes(input int kind);
    string covered;
    string missed;

    case_name = "finish";
    load_case();
    for (int d = 0; d < descriptor_count; d++) begin
      if (!burst_detected[d]) begin
        fail($sformatf("case finish: tag %04h is not detected", burst_tag[d]));
      end
    end

    finish_pass(kind, FINISH_FREE, -1, 0);
    for (int d = 0; d < descriptor_count; d++) begin
      finish_reference[d] = burst_last_edge[d] - stream_start_edge;
    end
    plan_sweep();
    covered = "";
    missed  = "";
    for (int o = 0; o <= OFFSET_LAST - OFFSET_FIRST; o++) begin
      if (offset_covered[o]) begin
        covered = {covered, $sformatf(" %0d", o + OFFSET_FIRST)};
      end else begin
        missed = {missed, $sformatf(" %0d", o + OFFSET_FIRST)};
      end
    end
    $display("reset offsets from a last transfer:%s", covered);
    if (missed != "") begin
      fail($sformatf("no reset edge reaches the offsets%s from a last transfer", missed));
    end

    for (int p = 0; p < TIMED_PASSES; p++) begin
      if (sweep_edge[p] >= 0) begin
        finish_pass(kind, FINISH_TIMED, sweep_edge[p], 1 + (p + int'(seed)) % 5);
      end
    end
    finish_pass(kind, FINISH_HELD, -1, 1 + int'(seed + 2) % 5);
  endtask

  // ---------------------------------------------------------------- registers run
  // Fixed register steps, run as one script from reset
  localparam int REGISTER_STEP_COUNT = 125;

  function automatic logic [108:0] register_step(input int number);
    case (number)
      // Reset values and unmapped space
      0:   return step_expect(ADDRESS_ID, ID_VALUE);
      1:   return step_expect(ADDRESS_CONTROL, 32'h0);
      2:   return step_expect(ADDRESS_UW_LO, 32'h0);
      3:   return step_expect(ADDRESS_UW_HI, 32'h0);
      4:   return step_expect(ADDRESS_THRESHOLD, THRESHOLD_RESET);
      5:   return step_expect(ADDRESS_SLOT_TIMEOUT, SLOT_TIMEOUT_RESET);
      6:   return step_expect(ADDRESS_BURSTS_DONE, 32'h0);
      7:   return step_expect(ADDRESS_BURSTS_MISSED, 32'h0);
      8:   return step_expect(ADDRESS_DROP_LATE, 32'h0);
      9:   return step_expect(ADDRESS_DROP_TIMEOUT, 32'h0);
      10:  return step_expect(ADDRESS_DESC_INVALID, 32'h0);
      11:  return step_expect(ADDRESS_STATUS_LOST, 32'h0);
      12:  return step_expect(ADDRESS_STATUS_COUNT, 32'h0);
      13:  return step_expect(ADDRESS_STATUS_TAG, 32'h0);
      14:  return step_expect(ADDRESS_STATUS_PEAK, 32'h0);
      15:  return step_expect(ADDRESS_STATUS_FREQ, 32'h0);
      16:  return step_expect(ADDRESS_SLOT_BUSY, 32'h0);
      17:  return step_expect(ADDRESS_LANE_BUSY, 32'h0);
      18:  return step_expect(12'h038, 32'h0);
      19:  return step_expect(12'h03C, 32'h0);
      20:  return step_expect(12'h054, 32'h0);
      21:  return step_expect(12'h058, 32'h0);
      22:  return step_expect(12'h100, 32'h0);
      23:  return step_expect(12'h408, 32'h0);
      24:  return step_expect(12'h808, 32'h0);
      25:  return step_expect(12'hFFC, 32'h0);
      // Read and write
      26:  return step_write(ADDRESS_UW_LO, 32'hA5C3_3C5A, 4'hF);
      27:  return step_expect(ADDRESS_UW_LO, 32'hA5C3_3C5A);
      28:  return step_write(ADDRESS_UW_HI, 32'h5A3C_C3A5, 4'hF);
      29:  return step_expect(ADDRESS_UW_HI, 32'h5A3C_C3A5);
      30:  return step_write(ADDRESS_UW_LO, 32'hFFFF_FFFF, 4'hF);
      31:  return step_expect(ADDRESS_UW_LO, 32'hFFFF_FFFF);
      32:  return step_write(ADDRESS_UW_HI, 32'h0000_0000, 4'hF);
      33:  return step_expect(ADDRESS_UW_HI, 32'h0000_0000);
      34:  return step_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 4'hF);
      35:  return step_expect(ADDRESS_THRESHOLD, 32'h0000_3FFF);
      36:  return step_write(ADDRESS_THRESHOLD, 32'h0000_2AAA, 4'hF);
      37:  return step_expect(ADDRESS_THRESHOLD, 32'h0000_2AAA);
      38:  return step_write(ADDRESS_SLOT_TIMEOUT, 32'hFFFF_FFFF, 4'hF);
      39:  return step_expect(ADDRESS_SLOT_TIMEOUT, 32'h0000_FFFF);
      40:  return step_write(ADDRESS_SLOT_TIMEOUT, 32'h1234_5678, 4'hF);
      41:  return step_expect(ADDRESS_SLOT_TIMEOUT, 32'h0000_5678);
      42:  return step_write(ADDRESS_CONTROL, 32'hFFFF_FFFC, 4'hF);
      43:  return step_expect(ADDRESS_CONTROL, 32'h0000_0000);
      44:  return step_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF);
      45:  return step_expect(ADDRESS_CONTROL, 32'h0000_0001);
      46:  return step_write(ADDRESS_CONTROL, 32'h0000_0000, 4'hF);
      47:  return step_expect(ADDRESS_CONTROL, 32'h0000_0000);
      // Byte strobes
      48:  return step_write(ADDRESS_UW_LO, 32'h1122_3344, 4'hF);
      49:  return step_write(ADDRESS_UW_LO, 32'hAABB_CCDD, 4'b0001);
      50:  return step_expect(ADDRESS_UW_LO, 32'h1122_33DD);
      51:  return step_write(ADDRESS_UW_LO, 32'hAABB_CCDD, 4'b0100);
      52:  return step_expect(ADDRESS_UW_LO, 32'h11BB_33DD);
      53:  return step_write(ADDRESS_UW_LO, 32'h0000_0000, 4'b1010);
      54:  return step_expect(ADDRESS_UW_LO, 32'h00BB_00DD);
      55:  return step_write(ADDRESS_UW_LO, 32'hFFFF_FFFF, 4'b0000);
      56:  return step_expect(ADDRESS_UW_LO, 32'h00BB_00DD);
      57:  return step_write(ADDRESS_UW_HI, 32'h8899_AABB, 4'b1000);
      58:  return step_expect(ADDRESS_UW_HI, 32'h8800_0000);
      59:  return step_write(ADDRESS_THRESHOLD, 32'h0000_1234, 4'hF);
      60:  return step_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF, 4'b0010);
      61:  return step_expect(ADDRESS_THRESHOLD, 32'h0000_3F34);
      62:  return step_write(ADDRESS_THRESHOLD, 32'h0000_0000, 4'b0001);
      63:  return step_expect(ADDRESS_THRESHOLD, 32'h0000_3F00);
      64:  return step_write(ADDRESS_SLOT_TIMEOUT, 32'h0000_00AB, 4'b0001);
      65:  return step_expect(ADDRESS_SLOT_TIMEOUT, 32'h0000_56AB);
      66:  return step_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b0010);
      67:  return step_expect(ADDRESS_CONTROL, 32'h0000_0000);
      68:  return step_write(ADDRESS_CONTROL, 32'h0000_0001, 4'b0001);
      69:  return step_expect(ADDRESS_CONTROL, 32'h0000_0001);
      70:  return step_write(ADDRESS_CONTROL, 32'h0000_0000, 4'hF);
      // Writes that change nothing
      71:  return step_write(ADDRESS_ID, 32'h0, 4'hF);
      72:  return step_write(ADDRESS_SLOT_BUSY, 32'hFFFF_FFFF, 4'hF);
      73:  return step_write(ADDRESS_LANE_BUSY, 32'hFFFF_FFFF, 4'hF);
      74:  return step_write(ADDRESS_BURSTS_DONE, 32'hFFFF_FFFF, 4'hF);
      75:  return step_write(ADDRESS_STATUS_COUNT, 32'hFFFF_FFFF, 4'hF);
      76:  return step_write(ADDRESS_STATUS_TAG, 32'hFFFF_FFFF, 4'hF);
      77:  return step_write(12'h038, 32'hFFFF_FFFF, 4'hF);
      78:  return step_write(12'h03C, 32'hFFFF_FFFF, 4'hF);
      79:  return step_write(12'h054, 32'hFFFF_FFFF, 4'hF);
      80:  return step_write(12'h058, 32'hFFFF_FFFF, 4'hF);
      81:  return step_write(12'h100, 32'hFFFF_FFFF, 4'hF);
      82:  return step_write(12'h408, 32'hFFFF_FFFF, 4'hF);
      83:  return step_write(12'h808, 32'hFFFF_FFFF, 4'hF);
      84:  return step_write(12'hFFC, 32'hFFFF_FFFF, 4'hF);
      85:  return step_expect(ADDRESS_ID, ID_VALUE);
      86:  return step_expect(ADDRESS_UW_LO, 32'h00BB_00DD);
      87:  return step_expect(ADDRESS_UW_HI, 32'h8800_0000);
      88:  return step_expect(ADDRESS_THRESHOLD, 32'h0000_3F00);
      89:  return step_expect(ADDRESS_SLOT_TIMEOUT, 32'h0000_56AB);
      90:  return step_expect(ADDRESS_CONTROL, 32'h0);
      91:  return step_expect(ADDRESS_BURSTS_DONE, 32'h0);
      92:  return step_expect(ADDRESS_BURSTS_MISSED, 32'h0);
      93:  return step_expect(ADDRESS_DROP_LATE, 32'h0);
      94:  return step_expect(ADDRESS_DROP_TIMEOUT, 32'h0);
      95:  return step_expect(ADDRESS_DESC_INVALID, 32'h0);
      96:  return step_expect(ADDRESS_STATUS_LOST, 32'h0);
      97:  return step_expect(ADDRESS_STATUS_COUNT, 32'h0);
      98:  return step_expect(ADDRESS_STATUS_TAG, 32'h0);
      99:  return step_expect(ADDRESS_STATUS_PEAK, 32'h0);
      100: return step_expect(ADDRESS_STATUS_FREQ, 32'h0);
      101: return step_expect(12'h038, 32'h0);
      102: return step_expect(12'h03C, 32'h0);
      103: return step_expect(12'h054, 32'h0);
      104: return step_expect(12'h058, 32'h0);
      105: return step_expect(12'h100, 32'h0);
      106: return step_expect(12'h408, 32'h0);
      107: return step_expect(12'h808, 32'h0);
      108: return step_expect(12'hFFC, 32'h0);
      // Address and data apart
      109: return step_apart(ADDRESS_UW_HI, 32'h0F0F_0F0F, 3);
      110: return step_expect(ADDRESS_UW_HI, 32'h0F0F_0F0F);
      111: return step_apart(ADDRESS_UW_HI, 32'hF0F0_F0F0, -3);
      112: return step_expect(ADDRESS_UW_HI, 32'hF0F0_F0F0);
      // Pops of an empty status queue
      113: return step_write(ADDRESS_STATUS_POP, 32'h0, 4'hF);
      114: return step_write(ADDRESS_STATUS_POP, 32'hFFFF_FFFF, 4'hF);
      115: return step_expect(ADDRESS_BURSTS_DONE, 32'h0);
      116: return step_expect(ADDRESS_BURSTS_MISSED, 32'h0);
      117: return step_expect(ADDRESS_DROP_LATE, 32'h0);
      118: return step_expect(ADDRESS_DROP_TIMEOUT, 32'h0);
      119: return step_expect(ADDRESS_DESC_INVALID, 32'h0);
      120: return step_expect(ADDRESS_STATUS_LOST, 32'h0);
      121: return step_expect(ADDRESS_STATUS_COUNT, 32'h0);
      122: return step_expect(ADDRESS_STATUS_TAG, 32'h0);
      123: return step_expect(ADDRESS_STATUS_PEAK, 32'h0);
      default: return step_expect(ADDRESS_STATUS_FREQ, 32'h0);
    endcase
  endfunction

  // Timeout of the slots armed from the queue, with bit 5 and most others set
  localparam logic [31:0] QUEUE_TIMEOUT = 32'd239;

  // Slots in the order in which the choice rule arms them when all are free
  function automatic bit armed_in_order(input logic [31:0] slots);
    logic [31:0] mask;

    mask = '0;
    for (int k = 0; k < 16; k++) begin
      if (slots == mask) begin
        return 1'b1;
      end
      mask[k < 8 ? 2 * k : 2 * (k - 8) + 1] = 1'b1;
    end
    return slots == mask;
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] slots;
    longint      read_edge;
    longint      write_edge;
    longint      enable_edge;
    longint      all_armed_edge;
    longint      deadline;
    bit          lost;

    script_start("register step");
    for (int i = 0; i < REGISTER_STEP_COUNT; i++) begin
      op_word[i] = register_step(i);
    end
    script_length = REGISTER_STEP_COUNT;
    run_script();

    // Read and write together
    for (int round = 0; round < 8; round++) begin
      old_value = round[0] ? 32'hF0F0_F0F0 : 32'h1357_9BDF;
      script_start("read and write together");
      add_write(ADDRESS_UW_HI, old_value, 4'hF);
      add_together(ADDRESS_UW_HI, ADDRESS_UW_HI, ~old_value, round % 4);
      add_access(1'b1, ADDRESS_UW_LO, 1'b1, 32'h00BB_00DD, 1'b1, ADDRESS_THRESHOLD, 32'h0000_0ABC + round, 4'hF, 0);
      op_word[script_length - 1][108:105] = 4'(round % 4);
      add_expect(ADDRESS_THRESHOLD, 32'h0000_0ABC + round);
      run_script();
      data        = op_data[1];
      read_edge   = op_read_edge[1];
      write_edge  = op_write_edge[1];
      if (read_edge <= write_edge && data !== old_value) begin
        fail($sformatf("read of UW_HI with a write in the same or a later cycle returns %08h, expected %08h",
                       data, old_value));
      end
      if (read_edge > write_edge && data !== ~old_value) begin
        fail($sformatf("read of UW_HI after its write returns %08h, expected %08h", data, ~old_value));
      end
      if (read_edge == write_edge) begin
        collisions++;
      end
    end

    // Back to back, with response stalls
    response_stalls = 1'b1;
    script_start("back to back");
    for (int step = 0; step < 24; step++) begin
      add_write(ADDRESS_UW_LO, 32'h0101_0101 * step, 4'hF);
      add_write(ADDRESS_UW_HI, ~(32'h0101_0101 * step), 4'hF);
      add_expect(ADDRESS_UW_LO, 32'h0101_0101 * step);
      add_expect(ADDRESS_UW_HI, ~(32'h0101_0101 * step));
      add_expect(ADDRESS_ID, ID_VALUE);
      if (step % 6 == 5) begin
        run_script();
        script_start("back to back");
      end
    end
    response_stalls = 1'b0;

    axi_write(ADDRESS_SLOT_TIMEOUT, QUEUE_TIMEOUT, 4'hF);

    // Descriptor queue with arming off: four descriptors fill it
    for (int d = 0; d < 18; d++) begin
      descriptor_word[d] = {32'd0, 6'd0, 16'(16'hE000 + d), 8'hEE, 10'd100, 24'hC0_0000 + 24'(d * 4096)};
      burst_line[d]      = 0;
    end
    descriptor_word[9][33:24]  = 10'd63;
    descriptor_word[10][33:24] = 10'd537;
    descriptor_count = 18;
    desc_next        = 0;
    desc_accepted    = 0;
    desc_early       = 1'b0;
    desc_hold        = 1'b0;
    stream_presented = 0;
    desc_on          = 1'b1;
    half_cycles(80);
    if (desc_accepted != QUEUE_DEPTH) begin
      fail($sformatf("the descriptor queue took %0d descriptors with arming off, expected %0d", desc_accepted,
                     QUEUE_DEPTH));
    end
    if (desc_ready !== 1'b0) begin
      fail("desc_ready high with a full queue");
    end
    expect_register(ADDRESS_SLOT_BUSY, 32'h0, "SLOT_BUSY with arming off");

    // Arming on: all sixteen slots in the order of the slot choice rule, even
    // slots first, then the timeouts
    axi_access(1'b0, '0, 1'b1, ADDRESS_CONTROL, 32'h1, 4'hF, 0, data, read_edge, enable_edge, lost);
    if (lost) begin
      fail("write of CONTROL lost");
    end
    deadline = half_cycle + 400;
    do begin
      axi_read(ADDRESS_SLOT_BUSY, slots, read_edge);
      if (!armed_in_order(slots)) begin
        fail($sformatf("SLOT_BUSY reads %04h, which the slot choice rule never gives", slots));
      end
      if (half_cycle > deadline) begin
        fail($sformatf("SLOT_BUSY reads %04h 400 clk_half cycles after arming was enabled, expected ffff", slots));
      end
    end while (slots != 32'hFFFF);
    all_armed_edge = read_edge;
    if (desc_accepted != 18) begin
      fail($sformatf("%0d of 18 descriptors taken once every slot was armed", desc_accepted));
    end
    expect_register(ADDRESS_DESC_INVALID, 32'd2, "DESC_INVALID after two bad lengths");
    while (half_cycle < enable_edge + 2 * QUEUE_TIMEOUT - 8) begin
      axi_read(ADDRESS_SLOT_BUSY, slots, read_edge);
      if (read_edge < enable_edge + 2 * QUEUE_TIMEOUT - 4 && slots != 32'hFFFF) begin
        fail($sformatf("SLOT_BUSY reads %04h before SLOT_TIMEOUT cycles have passed", slots));
      end
    end
    do begin
      axi_read(ADDRESS_SLOT_BUSY, slots, read_edge);
      if (read_edge > all_armed_edge + 2 * QUEUE_TIMEOUT + 8 && slots != 0) begin
        fail($sformatf("SLOT_BUSY still reads %04h more than SLOT_TIMEOUT cycles after arming", slots));
      end
    end while (slots != 0);
    desc_on = 1'b0;

    // Counter clear
    script_start("counter clear");
    add_expect(ADDRESS_DROP_TIMEOUT, 32'd16);
    add_expect(ADDRESS_DROP_LATE, 32'd0);
    add_expect(ADDRESS_DESC_INVALID, 32'd2);
    add_write(ADDRESS_CONTROL, 32'h3, 4'hF);
    add_expect(ADDRESS_CONTROL, 32'h1);
    add_counters_zero();
    add_write(ADDRESS_CONTROL, 32'h0, 4'hF);
    run_script();

    load_case();
    clear_progress();
  endtask

  // ---------------------------------------------------------------- phase run
  task automatic shift_excursion();
    monitor_on = 1'b0;
    stream_on  = 1'b0;
    desc_on    = 1'b0;
    scan_shift();

    // Scan leaves every flop undefined, so the divided domains are reset; the
    // dividers are not, and must find their phase from the strobe again.
    drive_reset(RESET_HALF_QTR, 1'b0);
    half_cycles(QTR_RESET_SETTLE + 1);
    monitor_on = 1'b1;
    half_cycles(RESET_HOLD_HALF);
    drive_reset(RESET_HALF_QTR, 1'b1);
    wait_desc_ready(600, "after shift");
  endtask

  // ---------------------------------------------------------------- watchdog
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: %0d of %0d statuses read, %0d of %0d bursts finished, stream line %0d of %0d",
                   statuses_read, status_count, bursts_finished, detected_count, stream_line, ingress_count));
  end

  // Ingress lines of a case, for the watchdog of a run that reads two cases
  function automatic int case_lines(input string name);
    logic [63:0] words [16];

    words[3] = '0;
    $readmemh({"tests/cases/", name, "/config.hex"}, words);
    return int'(words[3]);
  endfunction

  // ---------------------------------------------------------------- scenario
  // The phase run takes the handover case in two passes, then the reset case
  // with a scan shift in the middle of a search instead of the reset.
  localparam int HANDOVER_PASS = 2;
  localparam int SHIFT_PASS    = 4;

  initial begin : scenario
    string default_case;
    int    reset_test;
    int    passes;
    int    watch_lines;

    wait (options_read);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stream_random = 32'h9E37_79B9 ^ seed;
    test_random   = 32'h7F4A_7C15 ^ (seed << 3);
    for (int i = 0; i < 64; i++) begin
      void'(next_stream_random());
      void'(next_test_random());
    end

    if (test_name == "reset_core" || test_name == "reset_half" || test_name == "reset_qtr") begin
      default_case = "reset";
    end else if (test_name == "registers") begin
      default_case = "wrap";
    end else if (test_name == "phase") begin
      default_case = "short";
    end else if (test_name == "idle") begin
      default_case = "workload";
    end else begin
      default_case = test_name;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = default_case;
    end
    disturb_armed = test_name == "short";
    idle_run      = test_name == "idle";
    repeat_first  = test_name == "edges";
    passes        = test_name == "phase" ? SHIFT_PASS + 1 : test_name == "edges" ? 2 : 1;
    if (test_name == "workload" || test_name == "idle") begin
      ready_low_share    = 1;
      ready_stall_rate   = 1;
      ready_stall_length = 24;
    end

    // Lane time measurements hold the symbol port always ready.
    if ($test$plusargs("port_ready")) begin
      ready_low_share  = 0;
      ready_stall_rate = 0;
    end

    load_case();
    clear_progress();
    watch_lines = ingress_count * passes;
    if (test_name == "phase") begin
      watch_lines = ingress_count * HANDOVER_PASS + case_lines("handover") * (SHIFT_PASS - HANDOVER_PASS) +
                    case_lines("reset") + 4000;
    end
    if (test_name == "reset_core" || test_name == "reset_half" || test_name == "reset_qtr") begin
      watch_lines += (TIMED_PASSES + 2) * (case_lines("finish") + 1000);
    end
    watchdog_ns = period_ns * (4.0 * real'(watch_lines) + 60000.0);
    for (int i = 0; i < 1024; i++) begin
      desc_ready_at[i] = 1'b0;
    end

    reset_test = test_name == "reset_core" ? RESET_CORE : test_name == "reset_half" ? RESET_HALF :
                 test_name == "reset_qtr" ? RESET_QTR : -1;
    initial_reset();
    if (test_name == "registers") begin
      run_registers();
    end

    // The phase run repeats its case after an idle time and a scan shift, and
    // the second time leaves the statuses unread until the end to overflow the
    // status queue. The edges run takes its case first through a slow symbol
    // port, then again with THRESHOLD raised, so that some lanes take a
    // detected burst straight after a missed one.
    //
    // A lane that takes its next burst as it reports one done starts that
    // search in step with its last transfer, which can fall in either
    // clk_half cycle of a clk_qtr period. The handover passes of the phase
    // run hold sym_ready low while a window fills, so that each lane finishes
    // a burst with its other slot full, and otherwise raise it in one
    // clk_half cycle of each clk_qtr period, the first in one pass and the
    // second in the other.
    for (int pass = 0; pass < passes; pass++) begin
      if (test_name == "phase") begin
        half_cycles(400);
        shift_excursion();
        if (pass == HANDOVER_PASS || pass == SHIFT_PASS) begin
          case_name = pass == SHIFT_PASS ? "reset" : "handover";
          load_case();
        end
        clear_progress();
        statuses_held = pass == 1;
        reset_test    = pass == SHIFT_PASS ? RESET_SHIFT : -1;
      end
      if (test_name == "edges" && pass > 0) begin
        script_start("counters cleared between passes");
        add_write(ADDRESS_CONTROL, 32'h3, 4'hF);
        add_counters_zero();
        run_script();
        load_case();
        clear_progress();
        raise_threshold();
      end
      program_registers();
      if (test_name == "edges" && pass > 0) begin
        script_start("raised threshold");
        add_write(ADDRESS_THRESHOLD, {18'd0, raised_threshold}, 4'hF);
        add_expect(ADDRESS_THRESHOLD, {18'd0, raised_threshold});
        run_script();
      end
      ready_period = test_name == "edges" && pass == 0 ? SLOW_PORT_PERIOD : 0;
      ready_half   = test_name == "phase" && pass >= HANDOVER_PASS && pass < SHIFT_PASS ? pass - HANDOVER_PASS : -1;
      fill_hold    = ready_half >= 0;
      window_watch = test_name == "workload";
      start_stream(!idle_run);
      if (idle_run) begin
        run_idle();
      end else begin
        if (reset_test >= 0) begin
          run_reset(reset_test);
        end
        finish_case();
      end
    end
    if (test_name == "reset_core" || test_name == "reset_half" || test_name == "reset_qtr") begin
      run_finish_passes(reset_test);
    end

    if (test_name == "workload") begin
      if (search_start_ns < 0.0) begin
        fail("no poll of LANE_BUSY found all lanes busy");
      end
      $display("FIGURE search_start_ns %0.1f", search_start_ns);
      $display("FIGURE search_end_ns %0.1f", search_start_ns + period_ns * SEARCH_WINDOW);
      report_figures("capacity_ratio", 1'b1);
    end else if (test_name == "short") begin
      report_figures("short_capacity_ratio", 1'b0);
    end
    $display("%s: %0d statuses, %0d transfers, %0d read-write collisions", test_name, statuses_read, transfers,
             collisions);
    $display("BENCH PASS");
    $finish;
  end

endmodule
