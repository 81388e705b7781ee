// ============================================================================
// acq_slot_pair.sv
// Two slots of one lane with their SRAM ports
// ============================================================================

module acq_slot_pair
  import acq_pkg::*;
(
  input  logic                          clk_qtr,
  input  logic                          reset_n,
  input  logic                          recovering,
  input  logic                          lane_idle,
  input  logic [1:0]                    arm,
  input  logic [TIME_WIDTH-3:0]         arm_start,
  input  logic [CARRIER_WIDTH-1:0]      arm_carrier,
  input  logic [ADDRESS_WIDTH-1:0]      arm_last_address,
  input  logic [LENGTH_WIDTH-1:0]       arm_length,
  input  logic [TAG_WIDTH-1:0]          arm_tag,
  input  logic [1:0]                    held,
  input  logic [15:0]                   timeout,
  input  logic                          beat_valid,
  input  logic [CARRIER_WIDTH-1:0]      beat_carrier,
  input  logic [TIME_WIDTH-3:0]         beat_time,
  input  logic [63:0]                   beat_data,
  input  logic                          rd_enable,
  input  logic                          rd_slot,
  input  logic [ADDRESS_WIDTH-1:0]      rd_address,
  output logic [WORD_WIDTH-1:0]         rd_data,
  output logic [1:0]                    sram_enable,
  output logic [1:0]                    sram_write_enable,
  output logic [1:0][ADDRESS_WIDTH-1:0] sram_address,
  output logic [1:0][63:0]              sram_write_low,
  input  logic [1:0][WORD_WIDTH-1:0]    sram_read_data,
  output logic [1:0]                    slot_free,
  output logic [1:0]                    slot_full,
  output logic [1:0]                    slot_processing,
  output logic [1:0][LENGTH_WIDTH-1:0]  slot_length,
  output logic [1:0][TAG_WIDTH-1:0]     slot_tag,
  output logic [1:0]                    drop_late,
  output logic [1:0]                    drop_timeout
);

  logic [1:0]               slot_filling;
  logic [1:0]               store_low;
  logic [1:0]               store_word;
  logic [1:0][ADDRESS_WIDTH-1:0] word_address;
  logic [1:0]               read_request;
  logic                     read_pending;
  logic                     read_select;

  // ---------------------------------------------------------------- slots

  for (genvar k = 0; k < 2; k++) begin : g_slot
    acq_slot u_slot (
      .clk_qtr          (clk_qtr),
      .reset_n          (reset_n),
      .recovering       (recovering),
      .lane_idle        (lane_idle),
      .arm              (arm[k]),
      .arm_start        (arm_start),
      .arm_carrier      (arm_carrier),
      .arm_last_address (arm_last_address),
      .arm_length       (arm_length),
      .arm_tag          (arm_tag),
      .held             (held[k]),
      .timeout          (timeout),
      .beat_valid       (beat_valid),
      .beat_carrier     (beat_carrier),
      .beat_time        (beat_time),
      .slot_free        (slot_free[k]),
      .slot_filling     (slot_filling[k]),
      .slot_full        (slot_full[k]),
      .slot_processing  (slot_processing[k]),
      .store_low        (store_low[k]),
      .store_word       (store_word[k]),
      .word_address     (word_address[k]),
      .length           (slot_length[k]),
      .tag              (slot_tag[k]),
      .drop_late        (drop_late[k]),
      .drop_timeout     (drop_timeout[k])
    );
  end

  // ---------------------------------------------------------------- stage 1, address and enable

  // A filling slot takes its address from the writer and a slot in any other
  // state from the lane. The lane reads only its processing slot, so the two
  // never meet on one SRAM.
  assign read_request[0] = rd_enable & ~rd_slot & ~slot_filling[0];
  assign read_request[1] = rd_enable &  rd_slot & ~slot_filling[1];

  always_ff @(posedge clk_qtr) begin
    for (int k = 0; k < 2; k++) begin
      if (!reset_n) begin
        sram_enable[k]       <= 1'b0;
        sram_write_enable[k] <= 1'b0;
      end else begin
        sram_enable[k]       <= store_word[k] | read_request[k];
        sram_write_enable[k] <= store_word[k];
      end
      if (slot_filling[k]) begin
        sram_address[k] <= word_address[k];
      end else begin
        sram_address[k] <= rd_address;
      end
      if (store_low[k]) begin
        sram_write_low[k] <= beat_data;
      end
    end
  end

  // ---------------------------------------------------------------- stage 2, SRAM read

  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (sram_enable[0] & ~sram_write_enable[0]) | (sram_enable[1] & ~sram_write_enable[1]);
    end
    read_select <= sram_enable[1] & ~sram_write_enable[1];
  end

  // ---------------------------------------------------------------- stage 3, read multiplexer

  // Loaded only after a read, because the SRAM output is unknown in a cycle
  // that follows a low enable.
  always_ff @(posedge clk_qtr) begin
    if (read_pending) begin
      rd_data <= read_select ? sram_read_data[1] : sram_read_data[0];
    end
  end

endmodule
