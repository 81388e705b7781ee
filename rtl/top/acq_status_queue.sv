// ============================================================================
// acq_status_queue.sv
// Status collection from the lanes and the 16-entry queue
// ============================================================================

module acq_status_queue
  import acq_pkg::*;
#(
  localparam int STATUS_WIDTH = TAG_WIDTH + 1 + METRIC_WIDTH + TIMING_WIDTH + BIN_WIDTH + PHASE_WIDTH
)
(
  input  logic                                   clk_half,
  input  logic                                   reset_n,
  input  logic [NUM_LANES-1:0]                   status_pending,
  input  logic [NUM_LANES-1:0][STATUS_WIDTH-1:0] status,
  output logic [NUM_LANES-1:0]                   status_taken,
  input  logic                                   pop,
  output logic [4:0]                             count,
  output logic [STATUS_WIDTH-1:0]                head,
  output logic                                   burst_queued,
  output logic                                   burst_missed,
  output logic                                   status_lost
);

  localparam int DEPTH = 16;

  logic [STATUS_WIDTH-1:0] entries [DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [STATUS_WIDTH-1:0] incoming;
  logic                    push;
  logic                    room;
  logic                    pop_taken;

  // ---------------------------------------------------------------- collection

  // One status a cycle, lowest lane first. A lane cannot finish a second
  // burst before its status has been taken.
  always_comb begin
    status_taken = '0;
    incoming     = status[0];
    for (int i = NUM_LANES - 1; i >= 0; i--) begin
      if (status_pending[i]) begin
        status_taken    = '0;
        status_taken[i] = 1'b1;
        incoming        = status[i];
      end
    end
  end

  // A pop in the same cycle makes room for the new entry.
  assign pop_taken = pop & (count != 5'd0);
  assign room      = (count != 5'(DEPTH)) | pop_taken;
  assign push      = (status_pending != '0) & room;

  // ---------------------------------------------------------------- storage

  always_ff @(posedge clk_half) begin
    if (push) begin
      entries[write_pointer] <= incoming;
    end
  end

  assign head = (count != 5'd0) ? entries[read_pointer] : '0;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      burst_queued  <= 1'b0;
      burst_missed  <= 1'b0;
      status_lost   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count        <= count + {4'b0, push} - {4'b0, pop_taken};
      burst_queued <= push;
      burst_missed <= (status_pending != '0) & ~incoming[STATUS_WIDTH-TAG_WIDTH-1];
      status_lost  <= (status_pending != '0) & ~room;
    end
  end

endmodule
