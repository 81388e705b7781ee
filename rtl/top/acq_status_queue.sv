// ============================================================================
// acq_status_queue.sv
// Status collection from the lanes and the 16-entry queue
// ============================================================================

module acq_status_queue
  import acq_pkg::*;
#(
  localparam int STATUS_WIDTH = TAG_WIDTH + 1 + METRIC_WIDTH + TIMING_WIDTH + BIN_WIDTH + PHASE_WIDTH,
  localparam int LANE_WIDTH   = $clog2(NUM_LANES),
  localparam int NUM_COLUMNS  = NUM_LANES / 2,
  localparam int HALF_COLUMNS = NUM_COLUMNS / 2
)
(
  input  logic                                   clk_half,
  input  logic                                   reset_n,
  input  logic                                   rst_core_n,
  input  logic                                   rst_half_n,
  input  logic                                   rst_qtr_n,
  input  logic [NUM_LANES-1:0]                   status_pending,
  input  logic [NUM_LANES-1:0][STATUS_WIDTH-1:0] status,
  output logic [NUM_LANES-1:0]                   status_taken,
  input  logic                                   last_offered,
  input  logic                                   last_accepted,
  input  logic [LANE_WIDTH-1:0]                  last_lane,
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
  logic [NUM_LANES-1:0]    missed_taken;
  logic [NUM_LANES-1:0]    last_done;
  logic [NUM_LANES-1:0]    status_select;
  logic [STATUS_WIDTH-1:0] west_chain [HALF_COLUMNS+1];
  logic [STATUS_WIDTH-1:0] east_chain [HALF_COLUMNS+1];
  logic [STATUS_WIDTH-1:0] incoming;
  logic                    port_open;
  logic                    last_taken;
  logic                    missed_take;
  logic                    taken;
  logic                    push;
  logic                    room;
  logic                    pop_taken;

  // ---------------------------------------------------------------- collection

  // Only undetected bursts wait in status_pending, lowest lane first. A lane
  // cannot finish a second burst before its status has been taken.
  always_comb begin
    missed_taken = '0;
    for (int i = NUM_LANES - 1; i >= 0; i--) begin
      if (status_pending[i]) begin
        missed_taken    = '0;
        missed_taken[i] = 1'b1;
      end
    end
  end

  // A detected burst's status is taken at the edge where the port accepts its
  // sym_last, and not at an edge that samples a reset, where the transfer is
  // not taken. While a sym_last is offered, undetected statuses wait, so the
  // entry data and its select come from registers and sym_ready reaches only
  // the pointers and the event flags.
  assign port_open   = rst_half_n & rst_core_n & rst_qtr_n;
  assign last_taken  = last_accepted & port_open;
  assign missed_take = (status_pending != '0) & ~last_offered;
  assign taken       = last_taken | missed_take;

  assign status_select = last_offered ? (NUM_LANES'(1) << last_lane) : missed_taken;

  // The selected status runs in from both ends of the strip through one stage
  // a lane column and meets in the middle, so that each cut across the strip
  // carries one status. A mux tree in the strip's middle took several.
  assign west_chain[0] = '0;
  assign east_chain[0] = '0;

  for (genvar step = 0; step < HALF_COLUMNS; step++) begin : g_column
    acq_column_select #(
      .WIDTH (STATUS_WIDTH)
    ) u_west (
      .select    ({status_select[step + NUM_COLUMNS], status_select[step]}),
      .data      ({status[step + NUM_COLUMNS], status[step]}),
      .chain_in  (west_chain[step]),
      .chain_out (west_chain[step + 1])
    );

    acq_column_select #(
      .WIDTH (STATUS_WIDTH)
    ) u_east (
      .select    ({status_select[NUM_LANES - 1 - step], status_select[NUM_COLUMNS - 1 - step]}),
      .data      ({status[NUM_LANES - 1 - step], status[NUM_COLUMNS - 1 - step]}),
      .chain_in  (east_chain[step]),
      .chain_out (east_chain[step + 1])
    );
  end

  assign incoming = west_chain[HALF_COLUMNS] | east_chain[HALF_COLUMNS];

  // A pop in the same cycle makes room for the new entry.
  assign pop_taken = pop & (count != 5'd0);
  assign room      = (count != 5'(DEPTH)) | pop_taken;
  assign push      = taken & room;

  // The lane of an accepted sym_last hears of it one cycle later, which only
  // delays its next command.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      last_done <= '0;
    end else begin
      last_done <= last_taken ? (NUM_LANES'(1) << last_lane) : '0;
    end
  end

  assign status_taken = (missed_take ? missed_taken : '0) | last_done;

  // ---------------------------------------------------------------- storage

  // The entry under write_pointer is free whenever there is room, so it is
  // written on every offer and kept only by a push.
  always_ff @(posedge clk_half) begin
    if ((last_offered || (status_pending != '0)) && room) begin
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
      burst_missed <= missed_take;
      status_lost  <= taken & ~room;
    end
  end

endmodule
