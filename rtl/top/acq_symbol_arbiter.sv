// ============================================================================
// acq_symbol_arbiter.sv
// Round-robin symbol arbiter and output buffer
// ============================================================================

module acq_symbol_arbiter
  import acq_pkg::*;
#(
  localparam int PAYLOAD_WIDTH = 1 + TAG_WIDTH + LENGTH_WIDTH + 4 + 4 * 2 * SOFT_WIDTH,
  localparam int LANE_WIDTH    = $clog2(NUM_LANES),
  localparam int NUM_COLUMNS   = NUM_LANES / 2
)
(
  input  logic                                     clk_half,
  input  logic                                     reset_n,
  input  logic                                     rst_core_n,
  input  logic                                     rst_half_n,
  input  logic                                     rst_qtr_n,
  input  logic                                     core_hold,
  input  logic                                     recovering,

  // Lane links
  input  logic [NUM_LANES-1:0]                     lane_sym_valid,
  output logic [NUM_LANES-1:0]                     lane_sym_ready,
  input  logic [NUM_LANES-1:0][4*2*SOFT_WIDTH-1:0] lane_sym_data,
  input  logic [NUM_LANES-1:0][3:0]                lane_sym_keep,
  input  logic [NUM_LANES-1:0][LENGTH_WIDTH-1:0]   lane_sym_index,
  input  logic [NUM_LANES-1:0]                     lane_sym_last,
  input  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]      lane_sym_tag,

  // Symbol port
  output logic                                     sym_valid,
  input  logic                                     sym_ready,
  output logic [4*2*SOFT_WIDTH-1:0]                sym_data,
  output logic [3:0]                               sym_keep,
  output logic [TAG_WIDTH-1:0]                     sym_tag,
  output logic [LENGTH_WIDTH-1:0]                  sym_index,
  output logic                                     sym_last,

  // Last transfer of a burst at the port
  output logic                                     last_offered,
  output logic                                     last_accepted,
  output logic [LANE_WIDTH-1:0]                    last_lane
);

  localparam int DEPTH = 4;

  logic                     flush;
  logic                     port_flush;
  logic                     port_reset;
  logic                     flush_data;
  logic [NUM_LANES-1:0]     valid_seen;
  logic [PAYLOAD_WIDTH-1:0] payload [NUM_LANES];
  logic [1:0]               blocked [NUM_LANES];
  logic [NUM_LANES-1:0]     eligible;
  logic [NUM_LANES-1:0]     grant;
  logic [2:0]               pointer;
  logic [2:0]               grant_index;
  logic                     granted;
  logic [2:0]               granted_index;
  logic [NUM_LANES-1:0]     granted_lane;
  logic [PAYLOAD_WIDTH-1:0] column_chain [NUM_COLUMNS+1];
  logic [2:0]               reserved;
  logic                     room;

  logic [LANE_WIDTH+PAYLOAD_WIDTH-1:0] entries [DEPTH];
  logic [2:0]                          occupancy;
  logic [2:0]                          remaining;
  logic                                push;
  logic                                pop;
  logic [LANE_WIDTH+PAYLOAD_WIDTH-1:0] incoming;

  // Any reset, as seen at the ports or through the recovery after it,
  // withdraws the transfers in flight, together with the statuses of their
  // bursts, which are queued only when a sym_last is accepted. The lanes are
  // reset with it.
  //
  // The reset ports reach the arbiter's state through port_reset, one
  // clk_half edge after they are sampled. Taken straight from the ports they
  // fanned out to the arbiter's wide registers and made the top's worst
  // clk_half setup path. Only the two handshakes, sym_valid and
  // lane_sym_ready, still see the ports on the first edge, so that no
  // transfer is offered or granted while a reset is asserted. The rest is
  // cleared on the next edge; until then no transfer can complete, because
  // both handshakes are low.
  assign port_flush = ~rst_half_n | ~rst_core_n | ~rst_qtr_n;

  always_ff @(posedge clk_half) begin
    port_reset <= port_flush;
  end

  assign flush = ~reset_n | recovering | port_reset | core_hold;

  // The head entry's payload is cleared one cycle after the first flush edge,
  // from a flop. sym_valid is already low then, and no push or pop can reach
  // the head in the cycle after a flush, because granted and sym_valid are
  // cleared by it.
  always_ff @(posedge clk_half) begin
    flush_data <= flush | port_flush;
  end

  // ---------------------------------------------------------------- lane boundary

  // A lane keeps sym_valid and its payload for one cycle after a transfer, and
  // valid_seen lags the boundary by one more, so a lane is granted again no
  // earlier than the fourth cycle after its grant.
  always_ff @(posedge clk_half) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      if (lane_sym_ready[i]) begin
        payload[i] <= {lane_sym_last[i], lane_sym_tag[i], lane_sym_index[i], lane_sym_keep[i], lane_sym_data[i]};
      end
    end
    if (flush) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= lane_sym_valid;
    end
  end

  // ---------------------------------------------------------------- arbitration

  assign room = (reserved != 3'(DEPTH));

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      eligible[i] = valid_seen[i] & (blocked[i] == 2'd0);
    end
  end

  always_comb begin
    grant       = '0;
    grant_index = pointer;
    for (int step = NUM_LANES; step >= 1; step--) begin
      if (eligible[3'(pointer + 3'(step))]) begin
        grant       = '0;
        grant_index = 3'(pointer + 3'(step));
        grant[grant_index] = 1'b1;
      end
    end
    if (!room) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (flush | port_flush) begin
      lane_sym_ready <= '0;
    end else begin
      lane_sym_ready <= grant;
    end
    if (flush) begin
      granted        <= 1'b0;
      pointer        <= '0;
      reserved       <= '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        blocked[i] <= 2'd0;
      end
    end else begin
      granted        <= (lane_sym_ready != '0);
      if (grant != '0) begin
        pointer <= grant_index;
      end
      reserved <= reserved + {2'b0, (grant != '0)} - {2'b0, pop};
      for (int i = 0; i < NUM_LANES; i++) begin
        if (grant[i]) begin
          blocked[i] <= 2'd3;
        end else if (blocked[i] != 2'd0) begin
          blocked[i] <= blocked[i] - 2'd1;
        end
      end
    end
    if (lane_sym_ready != '0) begin
      granted_index <= pointer;
      granted_lane  <= lane_sym_ready;
    end
  end

  // ---------------------------------------------------------------- payload selection

  // The granted payload runs from the west column to the buffer at the east
  // end through one stage a lane column, so that each cut across the strip
  // carries one payload. A mux tree in the strip's middle took several.
  assign column_chain[0] = '0;

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    acq_column_select #(
      .WIDTH (PAYLOAD_WIDTH)
    ) u_select (
      .select    ({granted_lane[column + NUM_COLUMNS], granted_lane[column]}),
      .data      ({payload[column + NUM_COLUMNS], payload[column]}),
      .chain_in  (column_chain[column]),
      .chain_out (column_chain[column + 1])
    );
  end

  // ---------------------------------------------------------------- output buffer

  // Entry 0 drives the port. The buffer holds every granted transfer, because
  // a lane is granted only while fewer than DEPTH transfers are reserved.
  // Each entry keeps the number of its lane for the status queue.
  assign incoming  = {granted_index, column_chain[NUM_COLUMNS]};
  assign push      = granted;
  assign pop       = sym_valid & sym_ready;
  assign remaining = occupancy - {2'b0, pop};

  always_ff @(posedge clk_half) begin
    if (flush_data) begin
      entries[0] <= '0;
    end else if (push && (remaining == 3'd0)) begin
      entries[0] <= incoming;
    end else if (pop) begin
      entries[0] <= entries[1];
    end
    for (int e = 1; e < DEPTH; e++) begin
      if (push && (remaining == 3'(e))) begin
        entries[e] <= incoming;
      end else if (pop && (e < DEPTH - 1)) begin
        entries[e] <= entries[(e + 1) % DEPTH];
      end
    end
    if (flush) begin
      occupancy <= '0;
    end else begin
      occupancy <= remaining + {2'b0, push};
    end
    if (flush | port_flush) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= (remaining != 3'd0) | push;
    end
  end

  assign {last_lane, sym_last, sym_tag, sym_index, sym_keep, sym_data} = entries[0];

  // ---------------------------------------------------------------- last transfer

  assign last_offered  = sym_valid & sym_last;
  assign last_accepted = pop & sym_last;

endmodule
