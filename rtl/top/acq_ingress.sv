// ============================================================================
// acq_ingress.sv
// Ingress input registers and write data bus
// ============================================================================

module acq_ingress
  import acq_pkg::*;
(
  input  logic                     clk_qtr,
  input  logic                     reset_n,
  input  logic                     rst_core_n,
  input  logic                     rst_qtr_n,
  input  logic                     ing_valid,
  input  logic [63:0]              ing_data,
  input  logic [CARRIER_WIDTH-1:0] ing_carrier,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_WIDTH-1:0]    ing_time,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     beat_valid,
  output logic [CARRIER_WIDTH-1:0] beat_carrier,
  output logic [TIME_WIDTH-3:0]    beat_time,
  output logic [63:0]              beat_data,
  output logic [63:0]              write_high
);

  // ---------------------------------------------------------------- input registers

  // Beats are dropped at the port in any cycle that samples a reset, so none
  // is taken while the slot logic behind it is held.
  always_ff @(posedge clk_qtr) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid & rst_qtr_n & rst_core_n;
    end
    beat_carrier <= ing_carrier;
    beat_time    <= ing_time[TIME_WIDTH-1:2];
    beat_data    <= ing_data;
  end

  // ---------------------------------------------------------------- write data

  // Upper half of every SRAM word, one cycle behind the beat, in step with
  // the slot address registers.
  always_ff @(posedge clk_qtr) begin
    write_high <= beat_data;
  end

endmodule
