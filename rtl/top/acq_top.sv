// ============================================================================
// acq_top.sv
// Burst acquisition block, top level
// ============================================================================

module acq_top
  import acq_pkg::*;
(
  // Clock, phase and resets
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,

  // Ingress
  input  logic         ing_valid,
  input  logic [63:0]  ing_data,
  input  logic [7:0]   ing_carrier,
  input  logic [23:0]  ing_time,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // Registers
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Symbols
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [79:0]  sym_data,
  output logic [3:0]   sym_keep,
  output logic [15:0]  sym_tag,
  output logic [9:0]   sym_index,
  output logic         sym_last,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int STATUS_WIDTH = TAG_WIDTH + 1 + METRIC_WIDTH + TIMING_WIDTH + BIN_WIDTH + PHASE_WIDTH;

  // ---------------------------------------------------------------- clocks and resets

  logic                 clk_root;
  logic                 clk_half;
  logic                 clk_qtr;
  logic                 second_half;
  logic                 core_hold;
  logic                 half_reset_n;
  logic                 qtr_reset_n;
  logic                 reset_active;
  logic                 recovering;
  logic [NUM_LANES-1:0] lane_clk_run;
  logic [NUM_LANES-1:0] lane_div_sync;
  logic [NUM_LANES-1:0] lane_rst_core_n;
  logic [NUM_LANES-1:0] lane_rst_half_n;
  logic [NUM_LANES-1:0] lane_rst_qtr_n;
  logic [NUM_LANES-1:0] lane_run;

  // ---------------------------------------------------------------- ingress and slots

  logic                     beat_valid;
  logic [CARRIER_WIDTH-1:0] beat_carrier;
  logic [TIME_WIDTH-3:0]    beat_time;
  logic [63:0]              beat_data;
  logic [63:0]              write_high;

  logic [NUM_SLOTS-1:0]                        arm;
  logic [TIME_WIDTH-3:0]                       arm_start;
  logic [CARRIER_WIDTH-1:0]                    arm_carrier;
  logic [ADDRESS_WIDTH-1:0]                    arm_last_address;
  logic [LENGTH_WIDTH-1:0]                     arm_length;
  logic [TAG_WIDTH-1:0]                        arm_tag;
  logic [NUM_SLOTS-1:0]                        held;
  logic [NUM_SLOTS-1:0]                        slot_free;
  logic [NUM_SLOTS-1:0]                        slot_full;
  logic [NUM_SLOTS-1:0]                        slot_processing;
  logic [NUM_SLOTS-1:0]                        slot_busy;
  logic [NUM_LANES-1:0][1:0][LENGTH_WIDTH-1:0] slot_length;
  logic [NUM_LANES-1:0][1:0][TAG_WIDTH-1:0]    slot_tag;
  logic [NUM_SLOTS-1:0]                        drop_late;
  logic [NUM_SLOTS-1:0]                        drop_timeout;

  logic [NUM_LANES-1:0][1:0]                    sram_enable;
  logic [NUM_LANES-1:0][1:0]                    sram_write_enable;
  logic [NUM_LANES-1:0][1:0][ADDRESS_WIDTH-1:0] sram_address;
  logic [NUM_LANES-1:0][1:0][63:0]              sram_write_low;
  logic [NUM_LANES-1:0][1:0][WORD_WIDTH-1:0]    sram_read_data;

  // ---------------------------------------------------------------- descriptors, registers and status

  logic                     head_valid;
  logic [TIME_WIDTH-3:0]    head_start;
  logic [LENGTH_WIDTH-1:0]  head_length;
  logic [CARRIER_WIDTH-1:0] head_carrier;
  logic [TAG_WIDTH-1:0]     head_tag;
  logic                     desc_pop;
  logic                     desc_invalid;

  logic                    enable;
  logic [2*UW_SYMBOLS-1:0] uw;
  logic [METRIC_WIDTH-1:0] threshold;
  logic [15:0]             slot_timeout;
  logic                    status_pop;
  logic [4:0]              status_count;
  logic [STATUS_WIDTH-1:0] status_head;
  logic                    burst_queued;
  logic                    burst_missed;
  logic                    status_lost;

  logic [NUM_LANES-1:0]                   lane_busy;
  logic [NUM_LANES-1:0]                   lane_idle;
  logic [NUM_LANES-1:0]                   status_pending;
  logic [NUM_LANES-1:0]                   status_taken;
  logic [NUM_LANES-1:0][STATUS_WIDTH-1:0] lane_status;
  logic                                   last_offered;
  logic                                   last_accepted;
  logic [2:0]                             last_lane;

  // ---------------------------------------------------------------- lane links

  logic [NUM_LANES-1:0]                     lane_rd_enable;
  logic [NUM_LANES-1:0]                     lane_rd_slot;
  logic [ADDRESS_WIDTH-1:0]                 lane_rd_address [NUM_LANES];
  logic [WORD_WIDTH-1:0]                    lane_rd_data [NUM_LANES];
  logic [NUM_LANES-1:0]                     cmd_valid;
  logic [NUM_LANES-1:0]                     cmd_slot;
  logic [LENGTH_WIDTH-1:0]                  cmd_length [NUM_LANES];
  logic [TAG_WIDTH-1:0]                     cmd_tag [NUM_LANES];
  logic [2*UW_SYMBOLS-1:0]                  cmd_uw [NUM_LANES];
  logic [METRIC_WIDTH-1:0]                  cmd_threshold [NUM_LANES];
  logic [NUM_LANES-1:0]                     sts_valid;
  logic [NUM_LANES-1:0]                     sts_idle;
  logic [NUM_LANES-1:0]                     sts_detected;
  logic [METRIC_WIDTH-1:0]                  sts_peak [NUM_LANES];
  logic [TIMING_WIDTH-1:0]                  sts_timing [NUM_LANES];
  logic [BIN_WIDTH-1:0]                     sts_bin [NUM_LANES];
  logic [PHASE_WIDTH-1:0]                   sts_frequency [NUM_LANES];
  logic [TAG_WIDTH-1:0]                     sts_tag [NUM_LANES];
  logic [NUM_LANES-1:0]                     lane_sym_valid;
  logic [NUM_LANES-1:0]                     lane_sym_ready;
  logic [NUM_LANES-1:0][4*2*SOFT_WIDTH-1:0] lane_sym_data;
  logic [NUM_LANES-1:0][3:0]                lane_sym_keep;
  logic [NUM_LANES-1:0][LENGTH_WIDTH-1:0]   lane_sym_index;
  logic [NUM_LANES-1:0]                     lane_sym_last;
  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]      lane_sym_tag;

  // Scan chains are stitched after synthesis, so the chain ports carry
  // nothing in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] lane_scan_out [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // ---------------------------------------------------------------- clock and reset control

  acq_top_clocks u_clocks (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .div_sync        (div_sync),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .lane_run        (lane_run),
    .clk_root        (clk_root),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .second_half     (second_half),
    .core_hold       (core_hold),
    .half_reset_n    (half_reset_n),
    .qtr_reset_n     (qtr_reset_n),
    .reset_active    (reset_active),
    .lane_clk_run    (lane_clk_run),
    .lane_div_sync   (lane_div_sync),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_rst_half_n (lane_rst_half_n),
    .lane_rst_qtr_n  (lane_rst_qtr_n)
  );

  // ---------------------------------------------------------------- ingress

  acq_ingress u_ingress (
    .clk_qtr      (clk_qtr),
    .reset_n      (qtr_reset_n),
    .rst_core_n   (rst_core_n),
    .rst_qtr_n    (rst_qtr_n),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_carrier  (ing_carrier),
    .ing_time     (ing_time),
    .beat_valid   (beat_valid),
    .beat_carrier (beat_carrier),
    .beat_time    (beat_time),
    .beat_data    (beat_data),
    .write_high   (write_high)
  );

  // ---------------------------------------------------------------- slot pairs and SRAMs

  acq_slot_pair u_pair_0 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[0]),
    .arm              (arm[1:0]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[1:0]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[0]),
    .rd_slot          (lane_rd_slot[0]),
    .rd_address       (lane_rd_address[0]),
    .rd_data          (lane_rd_data[0]),
    .sram_enable      (sram_enable[0]),
    .sram_write_enable (sram_write_enable[0]),
    .sram_address     (sram_address[0]),
    .sram_write_low   (sram_write_low[0]),
    .sram_read_data   (sram_read_data[0]),
    .slot_free        (slot_free[1:0]),
    .slot_full        (slot_full[1:0]),
    .slot_processing  (slot_processing[1:0]),
    .slot_length      (slot_length[0]),
    .slot_tag         (slot_tag[0]),
    .drop_late        (drop_late[1:0]),
    .drop_timeout     (drop_timeout[1:0])
  );

  acq_sram u_sram_0 (
    .clk          (clk_qtr),
    .enable       (sram_enable[0][0]),
    .write_enable (sram_write_enable[0][0]),
    .address      (sram_address[0][0]),
    .write_data   ({write_high, sram_write_low[0][0]}),
    .read_data    (sram_read_data[0][0])
  );

  acq_sram u_sram_1 (
    .clk          (clk_qtr),
    .enable       (sram_enable[0][1]),
    .write_enable (sram_write_enable[0][1]),
    .address      (sram_address[0][1]),
    .write_data   ({write_high, sram_write_low[0][1]}),
    .read_data    (sram_read_data[0][1])
  );

  acq_slot_pair u_pair_1 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[1]),
    .arm              (arm[3:2]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[3:2]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[1]),
    .rd_slot          (lane_rd_slot[1]),
    .rd_address       (lane_rd_address[1]),
    .rd_data          (lane_rd_data[1]),
    .sram_enable      (sram_enable[1]),
    .sram_write_enable (sram_write_enable[1]),
    .sram_address     (sram_address[1]),
    .sram_write_low   (sram_write_low[1]),
    .sram_read_data   (sram_read_data[1]),
    .slot_free        (slot_free[3:2]),
    .slot_full        (slot_full[3:2]),
    .slot_processing  (slot_processing[3:2]),
    .slot_length      (slot_length[1]),
    .slot_tag         (slot_tag[1]),
    .drop_late        (drop_late[3:2]),
    .drop_timeout     (drop_timeout[3:2])
  );

  acq_sram u_sram_2 (
    .clk          (clk_qtr),
    .enable       (sram_enable[1][0]),
    .write_enable (sram_write_enable[1][0]),
    .address      (sram_address[1][0]),
    .write_data   ({write_high, sram_write_low[1][0]}),
    .read_data    (sram_read_data[1][0])
  );

  acq_sram u_sram_3 (
    .clk          (clk_qtr),
    .enable       (sram_enable[1][1]),
    .write_enable (sram_write_enable[1][1]),
    .address      (sram_address[1][1]),
    .write_data   ({write_high, sram_write_low[1][1]}),
    .read_data    (sram_read_data[1][1])
  );

  acq_slot_pair u_pair_2 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[2]),
    .arm              (arm[5:4]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[5:4]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[2]),
    .rd_slot          (lane_rd_slot[2]),
    .rd_address       (lane_rd_address[2]),
    .rd_data          (lane_rd_data[2]),
    .sram_enable      (sram_enable[2]),
    .sram_write_enable (sram_write_enable[2]),
    .sram_address     (sram_address[2]),
    .sram_write_low   (sram_write_low[2]),
    .sram_read_data   (sram_read_data[2]),
    .slot_free        (slot_free[5:4]),
    .slot_full        (slot_full[5:4]),
    .slot_processing  (slot_processing[5:4]),
    .slot_length      (slot_length[2]),
    .slot_tag         (slot_tag[2]),
    .drop_late        (drop_late[5:4]),
    .drop_timeout     (drop_timeout[5:4])
  );

  acq_sram u_sram_4 (
    .clk          (clk_qtr),
    .enable       (sram_enable[2][0]),
    .write_enable (sram_write_enable[2][0]),
    .address      (sram_address[2][0]),
    .write_data   ({write_high, sram_write_low[2][0]}),
    .read_data    (sram_read_data[2][0])
  );

  acq_sram u_sram_5 (
    .clk          (clk_qtr),
    .enable       (sram_enable[2][1]),
    .write_enable (sram_write_enable[2][1]),
    .address      (sram_address[2][1]),
    .write_data   ({write_high, sram_write_low[2][1]}),
    .read_data    (sram_read_data[2][1])
  );

  acq_slot_pair u_pair_3 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[3]),
    .arm              (arm[7:6]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[7:6]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[3]),
    .rd_slot          (lane_rd_slot[3]),
    .rd_address       (lane_rd_address[3]),
    .rd_data          (lane_rd_data[3]),
    .sram_enable      (sram_enable[3]),
    .sram_write_enable (sram_write_enable[3]),
    .sram_address     (sram_address[3]),
    .sram_write_low   (sram_write_low[3]),
    .sram_read_data   (sram_read_data[3]),
    .slot_free        (slot_free[7:6]),
    .slot_full        (slot_full[7:6]),
    .slot_processing  (slot_processing[7:6]),
    .slot_length      (slot_length[3]),
    .slot_tag         (slot_tag[3]),
    .drop_late        (drop_late[7:6]),
    .drop_timeout     (drop_timeout[7:6])
  );

  acq_sram u_sram_6 (
    .clk          (clk_qtr),
    .enable       (sram_enable[3][0]),
    .write_enable (sram_write_enable[3][0]),
    .address      (sram_address[3][0]),
    .write_data   ({write_high, sram_write_low[3][0]}),
    .read_data    (sram_read_data[3][0])
  );

  acq_sram u_sram_7 (
    .clk          (clk_qtr),
    .enable       (sram_enable[3][1]),
    .write_enable (sram_write_enable[3][1]),
    .address      (sram_address[3][1]),
    .write_data   ({write_high, sram_write_low[3][1]}),
    .read_data    (sram_read_data[3][1])
  );

  acq_slot_pair u_pair_4 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[4]),
    .arm              (arm[9:8]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[9:8]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[4]),
    .rd_slot          (lane_rd_slot[4]),
    .rd_address       (lane_rd_address[4]),
    .rd_data          (lane_rd_data[4]),
    .sram_enable      (sram_enable[4]),
    .sram_write_enable (sram_write_enable[4]),
    .sram_address     (sram_address[4]),
    .sram_write_low   (sram_write_low[4]),
    .sram_read_data   (sram_read_data[4]),
    .slot_free        (slot_free[9:8]),
    .slot_full        (slot_full[9:8]),
    .slot_processing  (slot_processing[9:8]),
    .slot_length      (slot_length[4]),
    .slot_tag         (slot_tag[4]),
    .drop_late        (drop_late[9:8]),
    .drop_timeout     (drop_timeout[9:8])
  );

  acq_sram u_sram_8 (
    .clk          (clk_qtr),
    .enable       (sram_enable[4][0]),
    .write_enable (sram_write_enable[4][0]),
    .address      (sram_address[4][0]),
    .write_data   ({write_high, sram_write_low[4][0]}),
    .read_data    (sram_read_data[4][0])
  );

  acq_sram u_sram_9 (
    .clk          (clk_qtr),
    .enable       (sram_enable[4][1]),
    .write_enable (sram_write_enable[4][1]),
    .address      (sram_address[4][1]),
    .write_data   ({write_high, sram_write_low[4][1]}),
    .read_data    (sram_read_data[4][1])
  );

  acq_slot_pair u_pair_5 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[5]),
    .arm              (arm[11:10]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[11:10]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[5]),
    .rd_slot          (lane_rd_slot[5]),
    .rd_address       (lane_rd_address[5]),
    .rd_data          (lane_rd_data[5]),
    .sram_enable      (sram_enable[5]),
    .sram_write_enable (sram_write_enable[5]),
    .sram_address     (sram_address[5]),
    .sram_write_low   (sram_write_low[5]),
    .sram_read_data   (sram_read_data[5]),
    .slot_free        (slot_free[11:10]),
    .slot_full        (slot_full[11:10]),
    .slot_processing  (slot_processing[11:10]),
    .slot_length      (slot_length[5]),
    .slot_tag         (slot_tag[5]),
    .drop_late        (drop_late[11:10]),
    .drop_timeout     (drop_timeout[11:10])
  );

  acq_sram u_sram_10 (
    .clk          (clk_qtr),
    .enable       (sram_enable[5][0]),
    .write_enable (sram_write_enable[5][0]),
    .address      (sram_address[5][0]),
    .write_data   ({write_high, sram_write_low[5][0]}),
    .read_data    (sram_read_data[5][0])
  );

  acq_sram u_sram_11 (
    .clk          (clk_qtr),
    .enable       (sram_enable[5][1]),
    .write_enable (sram_write_enable[5][1]),
    .address      (sram_address[5][1]),
    .write_data   ({write_high, sram_write_low[5][1]}),
    .read_data    (sram_read_data[5][1])
  );

  acq_slot_pair u_pair_6 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[6]),
    .arm              (arm[13:12]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[13:12]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[6]),
    .rd_slot          (lane_rd_slot[6]),
    .rd_address       (lane_rd_address[6]),
    .rd_data          (lane_rd_data[6]),
    .sram_enable      (sram_enable[6]),
    .sram_write_enable (sram_write_enable[6]),
    .sram_address     (sram_address[6]),
    .sram_write_low   (sram_write_low[6]),
    .sram_read_data   (sram_read_data[6]),
    .slot_free        (slot_free[13:12]),
    .slot_full        (slot_full[13:12]),
    .slot_processing  (slot_processing[13:12]),
    .slot_length      (slot_length[6]),
    .slot_tag         (slot_tag[6]),
    .drop_late        (drop_late[13:12]),
    .drop_timeout     (drop_timeout[13:12])
  );

  acq_sram u_sram_12 (
    .clk          (clk_qtr),
    .enable       (sram_enable[6][0]),
    .write_enable (sram_write_enable[6][0]),
    .address      (sram_address[6][0]),
    .write_data   ({write_high, sram_write_low[6][0]}),
    .read_data    (sram_read_data[6][0])
  );

  acq_sram u_sram_13 (
    .clk          (clk_qtr),
    .enable       (sram_enable[6][1]),
    .write_enable (sram_write_enable[6][1]),
    .address      (sram_address[6][1]),
    .write_data   ({write_high, sram_write_low[6][1]}),
    .read_data    (sram_read_data[6][1])
  );

  acq_slot_pair u_pair_7 (
    .clk_qtr          (clk_qtr),
    .reset_n          (qtr_reset_n),
    .recovering       (recovering),
    .lane_idle        (lane_idle[7]),
    .arm              (arm[15:14]),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag),
    .held             (held[15:14]),
    .timeout          (slot_timeout),
    .beat_valid       (beat_valid),
    .beat_carrier     (beat_carrier),
    .beat_time        (beat_time),
    .beat_data        (beat_data),
    .rd_enable        (lane_rd_enable[7]),
    .rd_slot          (lane_rd_slot[7]),
    .rd_address       (lane_rd_address[7]),
    .rd_data          (lane_rd_data[7]),
    .sram_enable      (sram_enable[7]),
    .sram_write_enable (sram_write_enable[7]),
    .sram_address     (sram_address[7]),
    .sram_write_low   (sram_write_low[7]),
    .sram_read_data   (sram_read_data[7]),
    .slot_free        (slot_free[15:14]),
    .slot_full        (slot_full[15:14]),
    .slot_processing  (slot_processing[15:14]),
    .slot_length      (slot_length[7]),
    .slot_tag         (slot_tag[7]),
    .drop_late        (drop_late[15:14]),
    .drop_timeout     (drop_timeout[15:14])
  );

  acq_sram u_sram_14 (
    .clk          (clk_qtr),
    .enable       (sram_enable[7][0]),
    .write_enable (sram_write_enable[7][0]),
    .address      (sram_address[7][0]),
    .write_data   ({write_high, sram_write_low[7][0]}),
    .read_data    (sram_read_data[7][0])
  );

  acq_sram u_sram_15 (
    .clk          (clk_qtr),
    .enable       (sram_enable[7][1]),
    .write_enable (sram_write_enable[7][1]),
    .address      (sram_address[7][1]),
    .write_data   ({write_high, sram_write_low[7][1]}),
    .read_data    (sram_read_data[7][1])
  );

  // ---------------------------------------------------------------- descriptors and scheduling

  acq_descriptor_queue u_descriptor_queue (
    .clk_half     (clk_half),
    .reset_n      (half_reset_n),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .core_hold    (core_hold),
    .qtr_reset_n  (qtr_reset_n),
    .recovering   (recovering),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .pop          (desc_pop),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_length  (head_length),
    .head_carrier (head_carrier),
    .head_tag     (head_tag)
  );

  acq_scheduler u_scheduler (
    .clk_half         (clk_half),
    .reset_n          (half_reset_n),
    .reset_active     (reset_active),
    .lane_idle        (lane_idle),
    .recovering       (recovering),
    .second_half      (second_half),
    .enable           (enable),
    .head_valid       (head_valid),
    .head_start       (head_start),
    .head_length      (head_length),
    .head_carrier     (head_carrier),
    .head_tag         (head_tag),
    .pop              (desc_pop),
    .desc_invalid     (desc_invalid),
    .slot_free        (slot_free),
    .slot_processing  (slot_processing),
    .slot_busy        (slot_busy),
    .arm              (arm),
    .arm_start        (arm_start),
    .arm_carrier      (arm_carrier),
    .arm_last_address (arm_last_address),
    .arm_length       (arm_length),
    .arm_tag          (arm_tag)
  );

  // ---------------------------------------------------------------- lane dispatch

  acq_dispatch u_dispatch_0 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[1:0]),
    .slot_length    (slot_length[0]),
    .slot_tag       (slot_tag[0]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[1:0]),
    .lane_busy      (lane_busy[0]),
    .lane_run       (lane_run[0]),
    .lane_idle      (lane_idle[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_slot       (cmd_slot[0]),
    .cmd_length     (cmd_length[0]),
    .cmd_tag        (cmd_tag[0]),
    .cmd_uw         (cmd_uw[0]),
    .cmd_threshold  (cmd_threshold[0]),
    .sts_valid      (sts_valid[0]),
    .sts_idle       (sts_idle[0]),
    .sts_detected   (sts_detected[0]),
    .sts_peak       (sts_peak[0]),
    .sts_timing     (sts_timing[0]),
    .sts_bin        (sts_bin[0]),
    .sts_frequency  (sts_frequency[0]),
    .sts_tag        (sts_tag[0]),
    .status_taken   (status_taken[0]),
    .status_pending (status_pending[0]),
    .status         (lane_status[0])
  );

  acq_dispatch u_dispatch_1 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[3:2]),
    .slot_length    (slot_length[1]),
    .slot_tag       (slot_tag[1]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[3:2]),
    .lane_busy      (lane_busy[1]),
    .lane_run       (lane_run[1]),
    .lane_idle      (lane_idle[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_slot       (cmd_slot[1]),
    .cmd_length     (cmd_length[1]),
    .cmd_tag        (cmd_tag[1]),
    .cmd_uw         (cmd_uw[1]),
    .cmd_threshold  (cmd_threshold[1]),
    .sts_valid      (sts_valid[1]),
    .sts_idle       (sts_idle[1]),
    .sts_detected   (sts_detected[1]),
    .sts_peak       (sts_peak[1]),
    .sts_timing     (sts_timing[1]),
    .sts_bin        (sts_bin[1]),
    .sts_frequency  (sts_frequency[1]),
    .sts_tag        (sts_tag[1]),
    .status_taken   (status_taken[1]),
    .status_pending (status_pending[1]),
    .status         (lane_status[1])
  );

  acq_dispatch u_dispatch_2 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[5:4]),
    .slot_length    (slot_length[2]),
    .slot_tag       (slot_tag[2]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[5:4]),
    .lane_busy      (lane_busy[2]),
    .lane_run       (lane_run[2]),
    .lane_idle      (lane_idle[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_slot       (cmd_slot[2]),
    .cmd_length     (cmd_length[2]),
    .cmd_tag        (cmd_tag[2]),
    .cmd_uw         (cmd_uw[2]),
    .cmd_threshold  (cmd_threshold[2]),
    .sts_valid      (sts_valid[2]),
    .sts_idle       (sts_idle[2]),
    .sts_detected   (sts_detected[2]),
    .sts_peak       (sts_peak[2]),
    .sts_timing     (sts_timing[2]),
    .sts_bin        (sts_bin[2]),
    .sts_frequency  (sts_frequency[2]),
    .sts_tag        (sts_tag[2]),
    .status_taken   (status_taken[2]),
    .status_pending (status_pending[2]),
    .status         (lane_status[2])
  );

  acq_dispatch u_dispatch_3 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[7:6]),
    .slot_length    (slot_length[3]),
    .slot_tag       (slot_tag[3]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[7:6]),
    .lane_busy      (lane_busy[3]),
    .lane_run       (lane_run[3]),
    .lane_idle      (lane_idle[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_slot       (cmd_slot[3]),
    .cmd_length     (cmd_length[3]),
    .cmd_tag        (cmd_tag[3]),
    .cmd_uw         (cmd_uw[3]),
    .cmd_threshold  (cmd_threshold[3]),
    .sts_valid      (sts_valid[3]),
    .sts_idle       (sts_idle[3]),
    .sts_detected   (sts_detected[3]),
    .sts_peak       (sts_peak[3]),
    .sts_timing     (sts_timing[3]),
    .sts_bin        (sts_bin[3]),
    .sts_frequency  (sts_frequency[3]),
    .sts_tag        (sts_tag[3]),
    .status_taken   (status_taken[3]),
    .status_pending (status_pending[3]),
    .status         (lane_status[3])
  );

  acq_dispatch u_dispatch_4 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[9:8]),
    .slot_length    (slot_length[4]),
    .slot_tag       (slot_tag[4]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[9:8]),
    .lane_busy      (lane_busy[4]),
    .lane_run       (lane_run[4]),
    .lane_idle      (lane_idle[4]),
    .cmd_valid      (cmd_valid[4]),
    .cmd_slot       (cmd_slot[4]),
    .cmd_length     (cmd_length[4]),
    .cmd_tag        (cmd_tag[4]),
    .cmd_uw         (cmd_uw[4]),
    .cmd_threshold  (cmd_threshold[4]),
    .sts_valid      (sts_valid[4]),
    .sts_idle       (sts_idle[4]),
    .sts_detected   (sts_detected[4]),
    .sts_peak       (sts_peak[4]),
    .sts_timing     (sts_timing[4]),
    .sts_bin        (sts_bin[4]),
    .sts_frequency  (sts_frequency[4]),
    .sts_tag        (sts_tag[4]),
    .status_taken   (status_taken[4]),
    .status_pending (status_pending[4]),
    .status         (lane_status[4])
  );

  acq_dispatch u_dispatch_5 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[11:10]),
    .slot_length    (slot_length[5]),
    .slot_tag       (slot_tag[5]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[11:10]),
    .lane_busy      (lane_busy[5]),
    .lane_run       (lane_run[5]),
    .lane_idle      (lane_idle[5]),
    .cmd_valid      (cmd_valid[5]),
    .cmd_slot       (cmd_slot[5]),
    .cmd_length     (cmd_length[5]),
    .cmd_tag        (cmd_tag[5]),
    .cmd_uw         (cmd_uw[5]),
    .cmd_threshold  (cmd_threshold[5]),
    .sts_valid      (sts_valid[5]),
    .sts_idle       (sts_idle[5]),
    .sts_detected   (sts_detected[5]),
    .sts_peak       (sts_peak[5]),
    .sts_timing     (sts_timing[5]),
    .sts_bin        (sts_bin[5]),
    .sts_frequency  (sts_frequency[5]),
    .sts_tag        (sts_tag[5]),
    .status_taken   (status_taken[5]),
    .status_pending (status_pending[5]),
    .status         (lane_status[5])
  );

  acq_dispatch u_dispatch_6 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[13:12]),
    .slot_length    (slot_length[6]),
    .slot_tag       (slot_tag[6]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[13:12]),
    .lane_busy      (lane_busy[6]),
    .lane_run       (lane_run[6]),
    .lane_idle      (lane_idle[6]),
    .cmd_valid      (cmd_valid[6]),
    .cmd_slot       (cmd_slot[6]),
    .cmd_length     (cmd_length[6]),
    .cmd_tag        (cmd_tag[6]),
    .cmd_uw         (cmd_uw[6]),
    .cmd_threshold  (cmd_threshold[6]),
    .sts_valid      (sts_valid[6]),
    .sts_idle       (sts_idle[6]),
    .sts_detected   (sts_detected[6]),
    .sts_peak       (sts_peak[6]),
    .sts_timing     (sts_timing[6]),
    .sts_bin        (sts_bin[6]),
    .sts_frequency  (sts_frequency[6]),
    .sts_tag        (sts_tag[6]),
    .status_taken   (status_taken[6]),
    .status_pending (status_pending[6]),
    .status         (lane_status[6])
  );

  acq_dispatch u_dispatch_7 (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .recovering     (recovering),
    .slot_full      (slot_full[15:14]),
    .slot_length    (slot_length[7]),
    .slot_tag       (slot_tag[7]),
    .uw             (uw),
    .threshold      (threshold),
    .held           (held[15:14]),
    .lane_busy      (lane_busy[7]),
    .lane_run       (lane_run[7]),
    .lane_idle      (lane_idle[7]),
    .cmd_valid      (cmd_valid[7]),
    .cmd_slot       (cmd_slot[7]),
    .cmd_length     (cmd_length[7]),
    .cmd_tag        (cmd_tag[7]),
    .cmd_uw         (cmd_uw[7]),
    .cmd_threshold  (cmd_threshold[7]),
    .sts_valid      (sts_valid[7]),
    .sts_idle       (sts_idle[7]),
    .sts_detected   (sts_detected[7]),
    .sts_peak       (sts_peak[7]),
    .sts_timing     (sts_timing[7]),
    .sts_bin        (sts_bin[7]),
    .sts_frequency  (sts_frequency[7]),
    .sts_tag        (sts_tag[7]),
    .status_taken   (status_taken[7]),
    .status_pending (status_pending[7]),
    .status         (lane_status[7])
  );

  // ---------------------------------------------------------------- status and registers

  acq_status_queue u_status_queue (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .status_pending (status_pending),
    .status         (lane_status),
    .status_taken   (status_taken),
    .last_offered   (last_offered),
    .last_accepted  (last_accepted),
    .last_lane      (last_lane),
    .pop            (status_pop),
    .count          (status_count),
    .head           (status_head),
    .burst_queued   (burst_queued),
    .burst_missed   (burst_missed),
    .status_lost    (status_lost)
  );

  acq_registers u_registers (
    .clk_half      (clk_half),
    .reset_n       (half_reset_n),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .core_hold     (core_hold),
    .second_half   (second_half),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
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
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable),
    .uw            (uw),
    .threshold     (threshold),
    .slot_timeout  (slot_timeout),
    .slot_busy     (slot_busy),
    .lane_busy     (lane_busy),
    .drop_late     (drop_late),
    .drop_timeout  (drop_timeout),
    .desc_invalid  (desc_invalid),
    .burst_queued  (burst_queued),
    .burst_missed  (burst_missed),
    .status_lost   (status_lost),
    .status_count  (status_count),
    .status_head   (status_head),
    .status_pop    (status_pop)
  );

  // ---------------------------------------------------------------- symbols

  acq_symbol_arbiter u_symbol_arbiter (
    .clk_half       (clk_half),
    .reset_n        (half_reset_n),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .core_hold      (core_hold),
    .recovering     (recovering),
    .lane_sym_valid (lane_sym_valid),
    .lane_sym_ready (lane_sym_ready),
    .lane_sym_data  (lane_sym_data),
    .lane_sym_keep  (lane_sym_keep),
    .lane_sym_index (lane_sym_index),
    .lane_sym_last  (lane_sym_last),
    .lane_sym_tag   (lane_sym_tag),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_keep       (sym_keep),
    .sym_tag        (sym_tag),
    .sym_index      (sym_index),
    .sym_last       (sym_last),
    .last_offered   (last_offered),
    .last_accepted  (last_accepted),
    .last_lane      (last_lane)
  );

  // ---------------------------------------------------------------- lanes

  acq_lane u_lane_0 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[0]),
    .div_sync      (lane_div_sync[0]),
    .rst_core_n    (lane_rst_core_n[0]),
    .rst_half_n    (lane_rst_half_n[0]),
    .rst_qtr_n     (lane_rst_qtr_n[0]),
    .rd_enable     (lane_rd_enable[0]),
    .rd_slot       (lane_rd_slot[0]),
    .rd_address    (lane_rd_address[0]),
    .rd_data       (lane_rd_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_slot      (cmd_slot[0]),
    .cmd_length    (cmd_length[0]),
    .cmd_tag       (cmd_tag[0]),
    .cmd_uw        (cmd_uw[0]),
    .cmd_threshold (cmd_threshold[0]),
    .sts_valid     (sts_valid[0]),
    .sts_idle      (sts_idle[0]),
    .sts_detected  (sts_detected[0]),
    .sts_peak      (sts_peak[0]),
    .sts_timing    (sts_timing[0]),
    .sts_bin       (sts_bin[0]),
    .sts_frequency (sts_frequency[0]),
    .sts_tag       (sts_tag[0]),
    .sym_valid     (lane_sym_valid[0]),
    .sym_ready     (lane_sym_ready[0]),
    .sym_data      (lane_sym_data[0]),
    .sym_keep      (lane_sym_keep[0]),
    .sym_index     (lane_sym_index[0]),
    .sym_last      (lane_sym_last[0]),
    .sym_tag       (lane_sym_tag[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[0])
  );

  acq_lane u_lane_1 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[1]),
    .div_sync      (lane_div_sync[1]),
    .rst_core_n    (lane_rst_core_n[1]),
    .rst_half_n    (lane_rst_half_n[1]),
    .rst_qtr_n     (lane_rst_qtr_n[1]),
    .rd_enable     (lane_rd_enable[1]),
    .rd_slot       (lane_rd_slot[1]),
    .rd_address    (lane_rd_address[1]),
    .rd_data       (lane_rd_data[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_slot      (cmd_slot[1]),
    .cmd_length    (cmd_length[1]),
    .cmd_tag       (cmd_tag[1]),
    .cmd_uw        (cmd_uw[1]),
    .cmd_threshold (cmd_threshold[1]),
    .sts_valid     (sts_valid[1]),
    .sts_idle      (sts_idle[1]),
    .sts_detected  (sts_detected[1]),
    .sts_peak      (sts_peak[1]),
    .sts_timing    (sts_timing[1]),
    .sts_bin       (sts_bin[1]),
    .sts_frequency (sts_frequency[1]),
    .sts_tag       (sts_tag[1]),
    .sym_valid     (lane_sym_valid[1]),
    .sym_ready     (lane_sym_ready[1]),
    .sym_data      (lane_sym_data[1]),
    .sym_keep      (lane_sym_keep[1]),
    .sym_index     (lane_sym_index[1]),
    .sym_last      (lane_sym_last[1]),
    .sym_tag       (lane_sym_tag[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[1])
  );

  acq_lane u_lane_2 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[2]),
    .div_sync      (lane_div_sync[2]),
    .rst_core_n    (lane_rst_core_n[2]),
    .rst_half_n    (lane_rst_half_n[2]),
    .rst_qtr_n     (lane_rst_qtr_n[2]),
    .rd_enable     (lane_rd_enable[2]),
    .rd_slot       (lane_rd_slot[2]),
    .rd_address    (lane_rd_address[2]),
    .rd_data       (lane_rd_data[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_slot      (cmd_slot[2]),
    .cmd_length    (cmd_length[2]),
    .cmd_tag       (cmd_tag[2]),
    .cmd_uw        (cmd_uw[2]),
    .cmd_threshold (cmd_threshold[2]),
    .sts_valid     (sts_valid[2]),
    .sts_idle      (sts_idle[2]),
    .sts_detected  (sts_detected[2]),
    .sts_peak      (sts_peak[2]),
    .sts_timing    (sts_timing[2]),
    .sts_bin       (sts_bin[2]),
    .sts_frequency (sts_frequency[2]),
    .sts_tag       (sts_tag[2]),
    .sym_valid     (lane_sym_valid[2]),
    .sym_ready     (lane_sym_ready[2]),
    .sym_data      (lane_sym_data[2]),
    .sym_keep      (lane_sym_keep[2]),
    .sym_index     (lane_sym_index[2]),
    .sym_last      (lane_sym_last[2]),
    .sym_tag       (lane_sym_tag[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[2])
  );

  acq_lane u_lane_3 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[3]),
    .div_sync      (lane_div_sync[3]),
    .rst_core_n    (lane_rst_core_n[3]),
    .rst_half_n    (lane_rst_half_n[3]),
    .rst_qtr_n     (lane_rst_qtr_n[3]),
    .rd_enable     (lane_rd_enable[3]),
    .rd_slot       (lane_rd_slot[3]),
    .rd_address    (lane_rd_address[3]),
    .rd_data       (lane_rd_data[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_slot      (cmd_slot[3]),
    .cmd_length    (cmd_length[3]),
    .cmd_tag       (cmd_tag[3]),
    .cmd_uw        (cmd_uw[3]),
    .cmd_threshold (cmd_threshold[3]),
    .sts_valid     (sts_valid[3]),
    .sts_idle      (sts_idle[3]),
    .sts_detected  (sts_detected[3]),
    .sts_peak      (sts_peak[3]),
    .sts_timing    (sts_timing[3]),
    .sts_bin       (sts_bin[3]),
    .sts_frequency (sts_frequency[3]),
    .sts_tag       (sts_tag[3]),
    .sym_valid     (lane_sym_valid[3]),
    .sym_ready     (lane_sym_ready[3]),
    .sym_data      (lane_sym_data[3]),
    .sym_keep      (lane_sym_keep[3]),
    .sym_index     (lane_sym_index[3]),
    .sym_last      (lane_sym_last[3]),
    .sym_tag       (lane_sym_tag[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[3])
  );

  acq_lane u_lane_4 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[4]),
    .div_sync      (lane_div_sync[4]),
    .rst_core_n    (lane_rst_core_n[4]),
    .rst_half_n    (lane_rst_half_n[4]),
    .rst_qtr_n     (lane_rst_qtr_n[4]),
    .rd_enable     (lane_rd_enable[4]),
    .rd_slot       (lane_rd_slot[4]),
    .rd_address    (lane_rd_address[4]),
    .rd_data       (lane_rd_data[4]),
    .cmd_valid     (cmd_valid[4]),
    .cmd_slot      (cmd_slot[4]),
    .cmd_length    (cmd_length[4]),
    .cmd_tag       (cmd_tag[4]),
    .cmd_uw        (cmd_uw[4]),
    .cmd_threshold (cmd_threshold[4]),
    .sts_valid     (sts_valid[4]),
    .sts_idle      (sts_idle[4]),
    .sts_detected  (sts_detected[4]),
    .sts_peak      (sts_peak[4]),
    .sts_timing    (sts_timing[4]),
    .sts_bin       (sts_bin[4]),
    .sts_frequency (sts_frequency[4]),
    .sts_tag       (sts_tag[4]),
    .sym_valid     (lane_sym_valid[4]),
    .sym_ready     (lane_sym_ready[4]),
    .sym_data      (lane_sym_data[4]),
    .sym_keep      (lane_sym_keep[4]),
    .sym_index     (lane_sym_index[4]),
    .sym_last      (lane_sym_last[4]),
    .sym_tag       (lane_sym_tag[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[4])
  );

  acq_lane u_lane_5 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[5]),
    .div_sync      (lane_div_sync[5]),
    .rst_core_n    (lane_rst_core_n[5]),
    .rst_half_n    (lane_rst_half_n[5]),
    .rst_qtr_n     (lane_rst_qtr_n[5]),
    .rd_enable     (lane_rd_enable[5]),
    .rd_slot       (lane_rd_slot[5]),
    .rd_address    (lane_rd_address[5]),
    .rd_data       (lane_rd_data[5]),
    .cmd_valid     (cmd_valid[5]),
    .cmd_slot      (cmd_slot[5]),
    .cmd_length    (cmd_length[5]),
    .cmd_tag       (cmd_tag[5]),
    .cmd_uw        (cmd_uw[5]),
    .cmd_threshold (cmd_threshold[5]),
    .sts_valid     (sts_valid[5]),
    .sts_idle      (sts_idle[5]),
    .sts_detected  (sts_detected[5]),
    .sts_peak      (sts_peak[5]),
    .sts_timing    (sts_timing[5]),
    .sts_bin       (sts_bin[5]),
    .sts_frequency (sts_frequency[5]),
    .sts_tag       (sts_tag[5]),
    .sym_valid     (lane_sym_valid[5]),
    .sym_ready     (lane_sym_ready[5]),
    .sym_data      (lane_sym_data[5]),
    .sym_keep      (lane_sym_keep[5]),
    .sym_index     (lane_sym_index[5]),
    .sym_last      (lane_sym_last[5]),
    .sym_tag       (lane_sym_tag[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[5])
  );

  acq_lane u_lane_6 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[6]),
    .div_sync      (lane_div_sync[6]),
    .rst_core_n    (lane_rst_core_n[6]),
    .rst_half_n    (lane_rst_half_n[6]),
    .rst_qtr_n     (lane_rst_qtr_n[6]),
    .rd_enable     (lane_rd_enable[6]),
    .rd_slot       (lane_rd_slot[6]),
    .rd_address    (lane_rd_address[6]),
    .rd_data       (lane_rd_data[6]),
    .cmd_valid     (cmd_valid[6]),
    .cmd_slot      (cmd_slot[6]),
    .cmd_length    (cmd_length[6]),
    .cmd_tag       (cmd_tag[6]),
    .cmd_uw        (cmd_uw[6]),
    .cmd_threshold (cmd_threshold[6]),
    .sts_valid     (sts_valid[6]),
    .sts_idle      (sts_idle[6]),
    .sts_detected  (sts_detected[6]),
    .sts_peak      (sts_peak[6]),
    .sts_timing    (sts_timing[6]),
    .sts_bin       (sts_bin[6]),
    .sts_frequency (sts_frequency[6]),
    .sts_tag       (sts_tag[6]),
    .sym_valid     (lane_sym_valid[6]),
    .sym_ready     (lane_sym_ready[6]),
    .sym_data      (lane_sym_data[6]),
    .sym_keep      (lane_sym_keep[6]),
    .sym_index     (lane_sym_index[6]),
    .sym_last      (lane_sym_last[6]),
    .sym_tag       (lane_sym_tag[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[6])
  );

  acq_lane u_lane_7 (
    .clk_core      (clk_root),
    .clk_run       (lane_clk_run[7]),
    .div_sync      (lane_div_sync[7]),
    .rst_core_n    (lane_rst_core_n[7]),
    .rst_half_n    (lane_rst_half_n[7]),
    .rst_qtr_n     (lane_rst_qtr_n[7]),
    .rd_enable     (lane_rd_enable[7]),
    .rd_slot       (lane_rd_slot[7]),
    .rd_address    (lane_rd_address[7]),
    .rd_data       (lane_rd_data[7]),
    .cmd_valid     (cmd_valid[7]),
    .cmd_slot      (cmd_slot[7]),
    .cmd_length    (cmd_length[7]),
    .cmd_tag       (cmd_tag[7]),
    .cmd_uw        (cmd_uw[7]),
    .cmd_threshold (cmd_threshold[7]),
    .sts_valid     (sts_valid[7]),
    .sts_idle      (sts_idle[7]),
    .sts_detected  (sts_detected[7]),
    .sts_peak      (sts_peak[7]),
    .sts_timing    (sts_timing[7]),
    .sts_bin       (sts_bin[7]),
    .sts_frequency (sts_frequency[7]),
    .sts_tag       (sts_tag[7]),
    .sym_valid     (lane_sym_valid[7]),
    .sym_ready     (lane_sym_ready[7]),
    .sym_data      (lane_sym_data[7]),
    .sym_keep      (lane_sym_keep[7]),
    .sym_index     (lane_sym_index[7]),
    .sym_last      (lane_sym_last[7]),
    .sym_tag       (lane_sym_tag[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'b0),
    .scan_out      (lane_scan_out[7])
  );

endmodule
