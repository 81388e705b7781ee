// ============================================================================
// acq_lane.sv
// Acquisition lane, hardened partition
// ============================================================================

module acq_lane (
  input  logic         clk_core,
  input  logic         clk_run,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  output logic         rd_enable,
  output logic         rd_slot,
  output logic [7:0]   rd_address,
  input  logic [127:0] rd_data,
  input  logic         cmd_valid,
  input  logic         cmd_slot,
  input  logic [9:0]   cmd_length,
  input  logic [15:0]  cmd_tag,
  input  logic [63:0]  cmd_uw,
  input  logic [13:0]  cmd_threshold,
  output logic         sts_valid,
  output logic         sts_idle,
  output logic         sts_detected,
  output logic [13:0]  sts_peak,
  output logic [8:0]   sts_timing,
  output logic [4:0]   sts_bin,
  output logic [15:0]  sts_frequency,
  output logic [15:0]  sts_tag,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [79:0]  sym_data,
  output logic [3:0]   sym_keep,
  output logic [9:0]   sym_index,
  output logic         sym_last,
  output logic [15:0]  sym_tag,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic         clk_search;
  logic         clk_half;
  logic         clk_qtr;
  logic         core_reset_n;
  logic         half_reset_n;
  logic         qtr_reset_n;

  // ---------------------------------------------------------------- burst control
  logic [15:0]  burst_tag;
  logic         burst_slot;
  logic [9:0]   burst_length;
  logic         search_running;
  logic         search_start;
  logic [63:0]  search_uw;
  logic [13:0]  search_threshold;
  logic         search_done;
  logic         search_detected;
  logic [13:0]  search_peak;
  logic [8:0]   search_timing;
  logic [4:0]   search_bin;
  logic         fetch_running;
  logic         estimate_start;
  logic         estimate_done;
  logic [15:0]  frequency;
  logic [15:0]  start_phase;
  logic         track_start;
  logic [7:0]   transfer_count;
  logic         burst_sent;

  // ---------------------------------------------------------------- slot reads
  logic         search_request;
  logic [7:0]   search_address;
  logic         fetch_request;
  logic [7:0]   fetch_address;
  logic [1:0]   fetch_tag;
  logic [127:0] word_data;
  logic         search_word_valid;
  logic         fetch_word_valid;
  logic [1:0]   fetch_word_tag;

  // ---------------------------------------------------------------- symbol groups and symbols
  logic         forward_pop;
  logic         forward_ready;
  logic [63:0]  forward_group;
  logic         backward_pop;
  logic         backward_ready;
  logic [63:0]  backward_group;
  logic         estimate_pop;
  logic         track_forward_pop;
  logic         symbol_valid;
  logic         symbol_backward;
  logic [9:0]   symbol_index;
  logic         symbol_final;
  logic [19:0]  symbol_data;
  logic         symbol_accept;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  assign sts_tag     = burst_tag;
  assign sym_tag     = burst_tag;
  assign forward_pop = estimate_pop | track_forward_pop;

  acq_lane_clocks u_clocks (
    .clk_core       (clk_core),
    .clk_run        (clk_run),
    .div_sync       (div_sync),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .search_running (search_running),
    .clk_search     (clk_search),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .core_reset_n   (core_reset_n),
    .half_reset_n   (half_reset_n),
    .qtr_reset_n    (qtr_reset_n)
  );

  acq_lane_control u_control (
    .clk_half         (clk_half),
    .half_reset_n     (half_reset_n),
    .clk_search       (clk_search),
    .core_reset_n     (core_reset_n),
    .cmd_valid        (cmd_valid),
    .cmd_slot         (cmd_slot),
    .cmd_length       (cmd_length),
    .cmd_tag          (cmd_tag),
    .cmd_uw           (cmd_uw),
    .cmd_threshold    (cmd_threshold),
    .sts_valid        (sts_valid),
    .sts_idle         (sts_idle),
    .sts_detected     (sts_detected),
    .sts_peak         (sts_peak),
    .sts_timing       (sts_timing),
    .sts_bin          (sts_bin),
    .sts_frequency    (sts_frequency),
    .burst_tag        (burst_tag),
    .burst_slot       (burst_slot),
    .burst_length     (burst_length),
    .search_running   (search_running),
    .search_start     (search_start),
    .search_uw        (search_uw),
    .search_threshold (search_threshold),
    .search_done      (search_done),
    .search_detected  (search_detected),
    .search_peak      (search_peak),
    .search_timing    (search_timing),
    .search_bin       (search_bin),
    .fetch_running    (fetch_running),
    .estimate_start   (estimate_start),
    .estimate_done    (estimate_done),
    .frequency        (frequency),
    .track_start      (track_start),
    .transfer_count   (transfer_count),
    .burst_sent       (burst_sent)
  );

  acq_search u_search (
    .clk_core    (clk_search),
    .clk_qtr     (clk_qtr),
    .rst_core_n  (core_reset_n),
    .rst_qtr_n   (qtr_reset_n),
    .test_mode   (test_mode),
    .start       (search_start),
    .uw          (search_uw),
    .threshold   (search_threshold),
    .rd_request  (search_request),
    .rd_address  (search_address),
    .word_valid  (search_word_valid),
    .word_data   (word_data),
    .done        (search_done),
    .detected    (search_detected),
    .peak        (search_peak),
    .timing      (search_timing),
    .bin         (search_bin)
  );

  acq_read_port u_read_port (
    .clk_qtr           (clk_qtr),
    .qtr_reset_n       (qtr_reset_n),
    .burst_slot        (burst_slot),
    .search_running    (search_running),
    .search_request    (search_request),
    .search_address    (search_address),
    .fetch_request     (fetch_request),
    .fetch_address     (fetch_address),
    .fetch_tag         (fetch_tag),
    .rd_enable         (rd_enable),
    .rd_slot           (rd_slot),
    .rd_address        (rd_address),
    .rd_data           (rd_data),
    .word_data         (word_data),
    .search_word_valid (search_word_valid),
    .fetch_word_valid  (fetch_word_valid),
    .fetch_word_tag    (fetch_word_tag)
  );

  acq_sample_fetch u_fetch (
    .clk_qtr        (clk_qtr),
    .qtr_reset_n    (qtr_reset_n),
    .clk_half       (clk_half),
    .half_reset_n   (half_reset_n),
    .fetch_running  (fetch_running),
    .timing         (sts_timing),
    .length         (burst_length),
    .fetch_request  (fetch_request),
    .fetch_address  (fetch_address),
    .fetch_tag      (fetch_tag),
    .word_valid     (fetch_word_valid),
    .word_tag       (fetch_word_tag),
    .word_data      (word_data),
    .forward_pop    (forward_pop),
    .forward_ready  (forward_ready),
    .forward_group  (forward_group),
    .backward_pop   (backward_pop),
    .backward_ready (backward_ready),
    .backward_group (backward_group)
  );

  acq_estimator u_estimator (
    .clk_half     (clk_half),
    .half_reset_n (half_reset_n),
    .start        (estimate_start),
    .length       (burst_length),
    .bin          (sts_bin),
    .group_ready  (forward_ready),
    .group        (forward_group),
    .group_pop    (estimate_pop),
    .done         (estimate_done),
    .frequency    (frequency),
    .start_phase  (start_phase)
  );

  acq_tracker u_tracker (
    .clk_half        (clk_half),
    .half_reset_n    (half_reset_n),
    .start           (track_start),
    .length          (burst_length),
    .frequency       (frequency),
    .start_phase     (start_phase),
    .forward_ready   (forward_ready),
    .forward_group   (forward_group),
    .forward_pop     (track_forward_pop),
    .backward_ready  (backward_ready),
    .backward_group  (backward_group),
    .backward_pop    (backward_pop),
    .symbol_valid    (symbol_valid),
    .symbol_backward (symbol_backward),
    .symbol_index    (symbol_index),
    .symbol_final    (symbol_final),
    .symbol_data     (symbol_data),
    .symbol_accept   (symbol_accept)
  );

  acq_symbol_packer u_packer (
    .clk_half        (clk_half),
    .half_reset_n    (half_reset_n),
    .start           (track_start),
    .transfer_count  (transfer_count),
    .symbol_valid    (symbol_valid),
    .symbol_backward (symbol_backward),
    .symbol_index    (symbol_index),
    .symbol_final    (symbol_final),
    .symbol_data     (symbol_data),
    .symbol_accept   (symbol_accept),
    .sym_ready       (sym_ready),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_keep        (sym_keep),
    .sym_index       (sym_index),
    .sym_last        (sym_last),
    .burst_sent      (burst_sent)
  );

endmodule
