// ============================================================================
// acq_read_port.sv
// Slot read request and return registers
// ============================================================================

module acq_read_port (
  input  logic         clk_qtr,
  input  logic         qtr_reset_n,
  input  logic         burst_slot,
  input  logic         search_running,
  input  logic         search_request,
  input  logic [7:0]   search_address,
  input  logic         fetch_request,
  input  logic [7:0]   fetch_address,
  input  logic [1:0]   fetch_tag,
  output logic         rd_enable,
  output logic         rd_slot,
  output logic [7:0]   rd_address,
  input  logic [127:0] rd_data,
  output logic [127:0] word_data,
  output logic         search_word_valid,
  output logic         fetch_word_valid,
  output logic [1:0]   fetch_word_tag
);

  localparam int LATENCY = 4;

  logic                  search_select;
  logic                  request;
  logic [7:0]            address;
  logic [LATENCY-1:1]    valid_pipe;
  logic [LATENCY-1:0]    fetch_pipe;
  logic [LATENCY:0][1:0] tag_pipe;

  // ---------------------------------------------------------------- request mux
  // One requester is active at a time, so the mux is an OR of the gated
  // requests. The search is gated by the burst state in case it still asks
  // after its done.
  assign search_select = search_running & search_request;
  assign request       = search_select | fetch_request;
  assign address       = ({8{search_select}} & search_address) | ({8{fetch_request}} & fetch_address);

  // ---------------------------------------------------------------- stage 0
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      rd_enable <= 1'b0;
    end else begin
      rd_enable <= request;
    end
    rd_slot    <= burst_slot;
    rd_address <= address;
  end

  // ---------------------------------------------------------------- return pipe
  // The last stage is split by requester, so that the valid bits leave
  // straight from flops towards clk_core and clk_half.
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      valid_pipe        <= '0;
      search_word_valid <= 1'b0;
      fetch_word_valid  <= 1'b0;
    end else begin
      valid_pipe        <= {valid_pipe[LATENCY-2:1], rd_enable};
      search_word_valid <= valid_pipe[LATENCY-1] & ~fetch_pipe[LATENCY-1];
      fetch_word_valid  <= valid_pipe[LATENCY-1] & fetch_pipe[LATENCY-1];
    end
    fetch_pipe <= {fetch_pipe[LATENCY-2:0], fetch_request};
    tag_pipe   <= {tag_pipe[LATENCY-1:0], fetch_tag};
  end

  // ---------------------------------------------------------------- stage 4
  always_ff @(posedge clk_qtr) begin
    word_data <= rd_data;
  end

  assign fetch_word_tag = tag_pipe[LATENCY];

endmodule
