// ============================================================================
// acq_symbol_packer.sv
// Symbol transfers of four and the lane symbol port
// ============================================================================

module acq_symbol_packer (
  input  logic        clk_half,
  input  logic        half_reset_n,
  input  logic        start,
  input  logic [7:0]  transfer_count,
  input  logic        symbol_valid,
  input  logic        symbol_backward,
  input  logic [9:0]  symbol_index,
  input  logic        symbol_final,
  input  logic [19:0] symbol_data,
  output logic        symbol_accept,
  input  logic        sym_ready,
  output logic        sym_valid,
  output logic [79:0] sym_data,
  output logic [3:0]  sym_keep,
  output logic [9:0]  sym_index,
  output logic        sym_last,
  output logic        burst_sent
);

  logic [2:0][19:0]      assembly_forward;
  logic [3:1][19:0]      assembly_backward;
  logic [1:0]            pending_valid;
  logic [1:0][79:0]      pending_data;
  logic [1:0][3:0]       pending_keep;
  logic [1:0][7:0]       pending_base;

  logic                  direction;
  logic [1:0]            position;
  logic                  completes;
  logic [3:0]            keep;
  logic [3:0][19:0]      merged;
  logic [3:0][19:0]      partial;
  logic                  store;

  logic                  ready_seen;
  logic                  accepted;
  logic                  free;
  logic                  select;
  logic [1:0]            taken;
  logic [7:0]            transfers_left;

  // ---------------------------------------------------------------- assembly
  // A forward transfer closes at index 4g+3 or at the last symbol, a backward
  // one at index 4g, since the backward direction runs downward.
  assign direction = symbol_backward;
  assign position  = symbol_index[1:0];
  assign completes = direction ? position == 2'd0 : position == 2'd3 || symbol_final;
  assign keep      = direction ? 4'b1111 : {position == 2'd3, position >= 2'd2, position >= 2'd1, 1'b1};

  assign symbol_accept = !completes || !pending_valid[direction] || taken[direction];
  assign store         = symbol_valid && symbol_accept;

  // A forward transfer never holds position 3 in assembly, nor a backward one
  // position 0, because those positions complete the transfer.
  assign partial[0] = assembly_forward[0];
  assign partial[1] = direction ? assembly_backward[1] : assembly_forward[1];
  assign partial[2] = direction ? assembly_backward[2] : assembly_forward[2];
  assign partial[3] = assembly_backward[3];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!keep[slot]) begin
        merged[slot] = '0;
      end else if (slot == int'(position)) begin
        merged[slot] = symbol_data;
      end else begin
        merged[slot] = partial[slot];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (store && !completes && !direction && position == 2'(slot)) begin
        assembly_forward[slot] <= symbol_data;
      end
    end
    for (int slot = 1; slot < 4; slot++) begin
      if (store && !completes && direction && position == 2'(slot)) begin
        assembly_backward[slot] <= symbol_data;
      end
    end
  end

  // ---------------------------------------------------------------- pending transfers
  always_ff @(posedge clk_half) begin
    for (int side = 0; side < 2; side++) begin
      if (!half_reset_n || start) begin
        pending_valid[side] <= 1'b0;
      end else if (store && completes && direction == side[0]) begin
        pending_valid[side] <= 1'b1;
      end else if (taken[side]) begin
        pending_valid[side] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (store && completes) begin
      pending_data[direction] <= merged;
      pending_keep[direction] <= keep;
      pending_base[direction] <= symbol_index[9:2];
    end
  end

  // ---------------------------------------------------------------- symbol port
  // sym_ready is registered, so a transfer is seen one cycle after it took
  // place, and the next one is presented in the cycle after that.
  assign accepted   = sym_valid && ready_seen;
  assign free       = !sym_valid || accepted;
  assign select     = !pending_valid[0];
  assign taken[0]   = free && pending_valid[0];
  assign taken[1]   = free && !pending_valid[0] && pending_valid[1];
  assign burst_sent = accepted && sym_last;

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      ready_seen     <= 1'b0;
      sym_valid      <= 1'b0;
      sym_keep       <= '0;
      sym_last       <= 1'b0;
      transfers_left <= '0;
    end else begin
      ready_seen <= sym_ready;
      if (start) begin
        transfers_left <= transfer_count;
      end else if (free && |pending_valid) begin
        transfers_left <= transfers_left - 8'd1;
      end
      if (free) begin
        sym_valid <= |pending_valid;
      end
      if (free && |pending_valid) begin
        sym_keep <= pending_keep[select];
        sym_last <= transfers_left == 8'd1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (free && |pending_valid) begin
      sym_data  <= pending_data[select];
      sym_index <= {pending_base[select], 2'b00};
    end
  end

endmodule
