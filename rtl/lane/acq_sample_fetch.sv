// ============================================================================
// acq_sample_fetch.sv
// Slot reads and symbol groups for estimator and tracker
// ============================================================================

module acq_sample_fetch (
  input  logic         clk_qtr,
  input  logic         qtr_reset_n,
  input  logic         clk_half,
  input  logic         half_reset_n,
  input  logic         fetch_running,
  input  logic [8:0]   timing,
  input  logic [9:0]   length,
  output logic         fetch_request,
  output logic [7:0]   fetch_address,
  output logic [1:0]   fetch_tag,
  input  logic         word_valid,
  input  logic [1:0]   word_tag,
  input  logic [127:0] word_data,
  input  logic         forward_pop,
  output logic         forward_ready,
  output logic [63:0]  forward_group,
  input  logic         backward_pop,
  output logic         backward_ready,
  output logic [63:0]  backward_group
);

  localparam int DEPTH         = 4;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;

  // A group holds the on-time samples of symbols 4g to 4g+3. It begins at
  // on-time sample number shift of word base+g and ends in word base+g+1,
  // unless shift is 0.
  logic [6:0]               base;
  logic [1:0]               shift;
  logic                     parity;
  logic                     split;
  logic [4:0]               last_pilot;
  logic [6:0]               middle_group;
  logic [7:0]               last_group;

  logic                     running;
  logic                     forward_busy;
  logic                     forward_pilot;
  logic                     forward_prime;
  logic [7:0]               forward_index;
  logic [4:0]               pilot_count;
  logic                     backward_busy;
  logic                     backward_prime;
  logic [6:0]               backward_index;
  logic [POINTER_WIDTH-1:0] forward_reserved;
  logic [POINTER_WIDTH-1:0] backward_reserved;
  logic [POINTER_WIDTH-1:0] forward_read_pointer;
  logic [POINTER_WIDTH-1:0] backward_read_pointer;
  logic                     forward_space;
  logic                     backward_space;
  logic                     forward_go;
  logic                     backward_go;

  logic [3:0][15:0]         on_time;
  logic [3:0][15:0]         forward_carry;
  logic [3:0][15:0]         backward_carry;
  logic [3:0][15:0]         low_word;
  logic [3:0][15:0]         high_word;
  logic [3:0][15:0]         group;
  logic                     word_backward;
  logic                     word_complete;

  assign base         = {1'b0, timing[8:3]} + 7'd8;
  assign shift        = timing[2:1];
  assign parity       = timing[0];
  assign split        = shift != 2'd0;
  assign last_pilot   = 5'((length - 10'd4) >> 5);
  assign middle_group = {length[9:6], 3'b000};
  assign last_group   = 8'((length - 10'd1) >> 2);

  // ---------------------------------------------------------------- request choice
  // Each direction keeps at most DEPTH groups between its completing reads and
  // the consumer, counted from the read pointer on clk_half.
  assign forward_space  = POINTER_WIDTH'(forward_reserved - forward_read_pointer) != POINTER_WIDTH'(DEPTH);
  assign backward_space = POINTER_WIDTH'(backward_reserved - backward_read_pointer) != POINTER_WIDTH'(DEPTH);
  assign forward_go     = forward_busy & forward_space;
  assign backward_go    = backward_busy & backward_space & ~forward_go;

  assign fetch_request = forward_go | backward_go;
  assign fetch_tag     = {backward_go, forward_go ? ~forward_prime : ~backward_prime};

  always_comb begin
    if (forward_go) begin
      fetch_address = {1'b0, base} + forward_index + {7'd0, split & ~forward_prime};
    end else begin
      fetch_address = {1'b0, base} + {1'b0, backward_index} + {7'd0, backward_prime};
    end
  end

  // ---------------------------------------------------------------- forward stream
  // The pilot groups come first and each needs a fresh word pair. The
  // tracker groups from the middle follow, one new word each.
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      running          <= 1'b0;
      forward_busy     <= 1'b0;
      forward_pilot    <= 1'b0;
      forward_prime    <= 1'b0;
      forward_index    <= '0;
      pilot_count      <= '0;
      forward_reserved <= '0;
    end else begin
      running <= fetch_running;
      if (fetch_running && !running) begin
        forward_busy  <= 1'b1;
        forward_pilot <= 1'b1;
        forward_prime <= split;
        forward_index <= '0;
        pilot_count   <= '0;
      end else if (!fetch_running) begin
        forward_busy <= 1'b0;
      end else if (forward_go) begin
        if (forward_prime) begin
          forward_prime <= 1'b0;
        end else begin
          forward_reserved <= forward_reserved + 1'b1;
          if (forward_pilot) begin
            forward_prime <= split;
            if (pilot_count == last_pilot) begin
              forward_pilot <= 1'b0;
              forward_index <= {1'b0, middle_group};
            end else begin
              pilot_count   <= pilot_count + 5'd1;
              forward_index <= forward_index + 8'd8;
            end
          end else if (forward_index == last_group) begin
            forward_busy <= 1'b0;
          end else begin
            forward_index <= forward_index + 8'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- backward stream
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      backward_busy     <= 1'b0;
      backward_prime    <= 1'b0;
      backward_index    <= '0;
      backward_reserved <= '0;
    end else if (fetch_running && !running) begin
      backward_busy  <= 1'b1;
      backward_prime <= split;
      backward_index <= middle_group - 7'd1;
    end else if (!fetch_running) begin
      backward_busy <= 1'b0;
    end else if (backward_go) begin
      if (backward_prime) begin
        backward_prime <= 1'b0;
      end else begin
        backward_reserved <= backward_reserved + 1'b1;
        if (backward_index == 7'd0) begin
          backward_busy <= 1'b0;
        end else begin
          backward_index <= backward_index - 7'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- group assembly
  assign word_backward = word_tag[1];
  assign word_complete = word_tag[0];

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      on_time[position] = word_data[32*position + 16*parity +: 16];
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (word_valid && !word_backward) begin
      forward_carry <= on_time;
    end
    if (word_valid && word_backward) begin
      backward_carry <= on_time;
    end
  end

  // The forward stream reads upward, so the carried word is the lower one.
  // The backward stream reads downward and carries the upper one.
  always_comb begin
    if (word_backward) begin
      low_word  = on_time;
      high_word = backward_carry;
    end else begin
      low_word  = split ? forward_carry : on_time;
      high_word = on_time;
    end
    for (int position = 0; position < 4; position++) begin
      if (position + int'(shift) < 4) begin
        group[position] = low_word[position + int'(shift)];
      end else begin
        group[position] = high_word[position + int'(shift) - 4];
      end
    end
  end

  // ---------------------------------------------------------------- group queues
  acq_group_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (64)
  ) u_forward_fifo (
    .clk_qtr      (clk_qtr),
    .qtr_reset_n  (qtr_reset_n),
    .write        (word_valid & word_complete & ~word_backward),
    .write_data   (group),
    .clk_half     (clk_half),
    .half_reset_n (half_reset_n),
    .pop          (forward_pop),
    .ready        (forward_ready),
    .head         (forward_group),
    .read_pointer (forward_read_pointer)
  );

  acq_group_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (64)
  ) u_backward_fifo (
    .clk_qtr      (clk_qtr),
    .qtr_reset_n  (qtr_reset_n),
    .write        (word_valid & word_complete & word_backward),
    .write_data   (group),
    .clk_half     (clk_half),
    .half_reset_n (half_reset_n),
    .pop          (backward_pop),
    .ready        (backward_ready),
    .head         (backward_group),
    .read_pointer (backward_read_pointer)
  );

endmodule
