// ============================================================================
// acq_estimator.sv
// Pilot phase step, frequency and start phase
// ============================================================================

module acq_estimator (
  input  logic        clk_half,
  input  logic        half_reset_n,
  input  logic        start,
  input  logic [9:0]  length,
  input  logic [4:0]  bin,
  input  logic        group_ready,
  input  logic [63:0] group,
  output logic        group_pop,
  output logic        done,
  output logic [15:0] frequency,
  output logic [15:0] start_phase
);

  typedef enum logic [2:0] {
    IDLE,
    PILOTS,
    ANGLE_MIDDLE,
    ANGLE_STEP,
    FREQUENCY,
    PHASE
  } state_t;

  state_t             state;
  logic [4:0]         blocks_left;
  logic [4:0]         block_number;
  logic [2:0]         pairs_left;
  logic               take;
  logic               pilots_finished;

  logic signed [8:0]  early_pair_i;
  logic signed [8:0]  early_pair_q;
  logic signed [8:0]  late_pair_i;
  logic signed [8:0]  late_pair_q;
  logic signed [9:0]  sum_i;
  logic signed [9:0]  sum_q;
  logic signed [9:0]  current_i;
  logic signed [9:0]  current_q;
  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic signed [9:0]  middle_i;
  logic signed [9:0]  middle_q;
  logic signed [8:0]  early_i;
  logic signed [8:0]  early_q;
  logic signed [8:0]  late_i;
  logic signed [8:0]  late_q;

  logic               operand_valid;
  logic               operand_quadrature;
  logic               operand_subtract;
  logic               operand_turn;
  logic signed [9:0]  operand_a;
  logic signed [9:0]  operand_b;
  logic               product_valid;
  logic               product_quadrature;
  logic               product_subtract;
  logic               product_turn;
  logic signed [19:0] product;
  logic signed [24:0] step_i;
  logic signed [24:0] step_q;
  logic signed [22:0] pair_turn;

  logic               angle_start;
  logic               angle_done;
  logic signed [26:0] angle_x;
  logic signed [26:0] angle_y;
  logic [15:0]        angle;
  logic [15:0]        middle_angle;
  logic               upper_edge;
  logic [15:0]        offset;
  logic signed [15:0] fine;
  logic signed [17:0] triple;

  // ---------------------------------------------------------------- pilot and pair sums
  assign early_pair_i = 9'(signed'(group[7:0]))   + 9'(signed'(group[23:16]));
  assign early_pair_q = 9'(signed'(group[15:8]))  + 9'(signed'(group[31:24]));
  assign late_pair_i  = 9'(signed'(group[39:32])) + 9'(signed'(group[55:48]));
  assign late_pair_q  = 9'(signed'(group[47:40])) + 9'(signed'(group[63:56]));
  assign sum_i        = 10'(early_pair_i) + 10'(late_pair_i);
  assign sum_q        = 10'(early_pair_q) + 10'(late_pair_q);

  // A new block may be taken while the last product pair of the block before
  // is issued, because the pair reads the registers before they change.
  assign take      = state == PILOTS && blocks_left != 5'd0 && group_ready && pairs_left <= 3'd1;
  assign group_pop = take;

  assign pilots_finished = blocks_left == 5'd0 && pairs_left == 3'd0 && !operand_valid && !product_valid;

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      state        <= IDLE;
      blocks_left  <= '0;
      block_number <= '0;
      pairs_left   <= '0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (take) begin
        blocks_left  <= blocks_left - 5'd1;
        block_number <= block_number + 5'd1;
        pairs_left   <= block_number == 5'd0 ? 3'd2 : 3'd6;
      end else if (pairs_left != 3'd0) begin
        pairs_left <= pairs_left - 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state        <= PILOTS;
            blocks_left  <= 5'((length - 10'd4) >> 5) + 5'd1;
            block_number <= '0;
          end
        end
        PILOTS: begin
          if (pilots_finished) begin
            state <= ANGLE_MIDDLE;
          end
        end
        ANGLE_MIDDLE: begin
          if (angle_done) begin
            state <= ANGLE_STEP;
          end
        end
        ANGLE_STEP: begin
          if (angle_done) begin
            state <= FREQUENCY;
          end
        end
        FREQUENCY: begin
          state <= PHASE;
        end
        default: begin
          // start phase written, results out
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- pilot registers
  always_ff @(posedge clk_half) begin
    if (take) begin
      current_i  <= sum_i;
      current_q  <= sum_q;
      previous_i <= current_i;
      previous_q <= current_q;
      early_i    <= early_pair_i;
      early_q    <= early_pair_q;
      late_i     <= late_pair_i;
      late_q     <= late_pair_q;
      if (block_number == {1'b0, length[9:6]}) begin
        middle_i <= sum_i;
        middle_q <= sum_q;
      end
    end
  end

  // ---------------------------------------------------------------- product pairs
  // D.I takes cur.I*prev.I and cur.Q*prev.Q, D.Q takes cur.Q*prev.I less
  // cur.I*prev.Q, and the pair turn late.Q*early.I less late.I*early.Q, one
  // product a cycle. The first block has no previous one and issues only
  // the pair turn.
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= pairs_left != 3'd0;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    case (pairs_left)
      3'd6: begin
        operand_a <= current_i;
        operand_b <= previous_i;
      end
      3'd5: begin
        operand_a <= current_q;
        operand_b <= previous_q;
      end
      3'd4: begin
        operand_a <= current_q;
        operand_b <= previous_i;
      end
      3'd3: begin
        operand_a <= current_i;
        operand_b <= previous_q;
      end
      3'd2: begin
        operand_a <= 10'(late_q);
        operand_b <= 10'(early_i);
      end
      default: begin
        operand_a <= 10'(late_i);
        operand_b <= 10'(early_q);
      end
    endcase
    operand_quadrature <= pairs_left == 3'd4 || pairs_left == 3'd3;
    operand_subtract   <= pairs_left == 3'd3 || pairs_left == 3'd1;
    operand_turn       <= pairs_left <= 3'd2;
    product            <= operand_a * operand_b;
    product_quadrature <= operand_quadrature;
    product_subtract   <= operand_subtract;
    product_turn       <= operand_turn;
  end

  always_ff @(posedge clk_half) begin
    if (state == IDLE) begin
      step_i    <= '0;
      step_q    <= '0;
      pair_turn <= '0;
    end else if (product_valid) begin
      if (product_turn) begin
        if (product_subtract) begin
          pair_turn <= pair_turn - 23'(product);
        end else begin
          pair_turn <= pair_turn + 23'(product);
        end
      end else if (!product_quadrature) begin
        step_i <= step_i + 25'(product);
      end else if (product_subtract) begin
        step_q <= step_q - 25'(product);
      end else begin
        step_q <= step_q + 25'(product);
      end
    end
  end

  // ---------------------------------------------------------------- angles
  assign angle_start = (state == PILOTS && pilots_finished) || (state == ANGLE_MIDDLE && angle_done);
  assign angle_x     = state == PILOTS ? 27'(middle_i) : 27'(step_i);
  assign angle_y     = state == PILOTS ? 27'(middle_q) : 27'(step_q);

  acq_vector_angle u_angle (
    .clk_half     (clk_half),
    .half_reset_n (half_reset_n),
    .start        (angle_start),
    .x_in         (angle_x),
    .y_in         (angle_y),
    .done         (angle_done),
    .angle        (angle)
  );

  always_ff @(posedge clk_half) begin
    if (state == ANGLE_MIDDLE && angle_done) begin
      middle_angle <= angle;
    end
  end

  // ---------------------------------------------------------------- frequency and start phase
  // The bin is already the signed coarse step b_s in five bits, and 16384*b_s
  // modulo 2^16 leaves only its two low bits. Bin 16 stands for both ends of
  // the range, and a pair turn of zero or more takes +16 instead of -16,
  // which only clears the two extension bits.
  assign upper_edge = bin == 5'd16 && !pair_turn[22];
  assign offset     = angle - {bin[1:0], 14'd0};
  assign fine       = signed'(offset) >>> 5;
  assign triple     = 18'(signed'(frequency)) * 18'sd3;

  always_ff @(posedge clk_half) begin
    if (state == FREQUENCY) begin
      frequency <= {{2{bin[4] & ~upper_edge}}, bin, 9'd0} + fine;
    end
    if (state == PHASE) begin
      start_phase <= middle_angle - 16'(triple >>> 1);
    end
  end

endmodule
