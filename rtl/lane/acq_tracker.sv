// ============================================================================
// acq_tracker.sv
// Decision-directed phase tracker, two directions
// ============================================================================

module acq_tracker (
  input  logic        clk_half,
  input  logic        half_reset_n,
  input  logic        start,
  input  logic [9:0]  length,
  input  logic [15:0] frequency,
  input  logic [15:0] start_phase,
  input  logic        forward_ready,
  input  logic [63:0] forward_group,
  output logic        forward_pop,
  input  logic        backward_ready,
  input  logic [63:0] backward_group,
  output logic        backward_pop,
  output logic        symbol_valid,
  output logic        symbol_backward,
  output logic [9:0]  symbol_index,
  output logic        symbol_final,
  output logic [19:0] symbol_data,
  input  logic        symbol_accept
);

  function automatic logic [8:0] quarter_sine(input logic [4:0] index);
    case (index)
      5'd0:    return 9'd0;
      5'd1:    return 9'd25;
      5'd2:    return 9'd50;
      5'd3:    return 9'd74;
      5'd4:    return 9'd98;
      5'd5:    return 9'd121;
      5'd6:    return 9'd142;
      5'd7:    return 9'd162;
      5'd8:    return 9'd181;
      5'd9:    return 9'd198;
      5'd10:   return 9'd213;
      5'd11:   return 9'd226;
      5'd12:   return 9'd237;
      5'd13:   return 9'd245;
      5'd14:   return 9'd251;
      5'd15:   return 9'd255;
      default: return 9'd256;
    endcase
  endfunction

  logic                advance;
  logic                backward_slot;
  logic [1:0]          active;
  logic [1:0][15:0]    theta;
  logic [1:0][15:0]    step;
  logic [1:0][9:0]     error_previous;
  logic [9:0]          forward_index;
  logic [9:0]          backward_index;
  logic [9:0]          last_index;
  logic signed [9:0]   loop_error;

  logic                issue;
  logic                issue_final;
  logic [9:0]          issue_index;
  logic [15:0]         issue_sample;
  logic [15:0]         issue_theta;
  logic [5:0]          nearest;
  logic [3:0]          fraction;
  logic [8:0]          sine_low;
  logic [8:0]          sine_high;

  // stage A: sample and table
  logic                a_valid;
  logic                a_backward;
  logic                a_final;
  logic [9:0]          a_index;
  logic signed [7:0]   a_sample_i;
  logic signed [7:0]   a_sample_q;
  logic [8:0]          a_cosine;
  logic [8:0]          a_sine;
  logic                a_cosine_negative;
  logic                a_sine_negative;

  // stage B: products
  logic                b_valid;
  logic                b_backward;
  logic                b_final;
  logic [9:0]          b_index;
  logic signed [15:0]  b_i_cosine;
  logic signed [15:0]  b_q_sine;
  logic signed [15:0]  b_q_cosine;
  logic signed [15:0]  b_i_sine;
  logic                b_cosine_negative;
  logic                b_sine_negative;

  // stage C: soft symbol, decision and error
  logic signed [16:0]  rotated_i;
  logic signed [16:0]  rotated_q;
  logic signed [9:0]   soft_i;
  logic signed [9:0]   soft_q;
  logic [9:0]          magnitude_i;
  logic [9:0]          magnitude_q;
  logic signed [9:0]   error;

  assign last_index = length - 10'd1;
  assign loop_error = a_backward ? error_previous[1] : error_previous[0];

  // The pipeline holds whenever its last stage has a symbol that the packer
  // cannot take, so the loop state moves only with the symbols.
  assign advance = !symbol_valid || symbol_accept;

  // ---------------------------------------------------------------- issue
  always_comb begin
    if (backward_slot) begin
      issue        = active[1] && backward_ready;
      issue_index  = backward_index;
      issue_sample = backward_group[16*backward_index[1:0] +: 16];
      issue_theta  = theta[1];
    end else begin
      issue        = active[0] && forward_ready;
      issue_index  = forward_index;
      issue_sample = forward_group[16*forward_index[1:0] +: 16];
      issue_theta  = theta[0];
    end
  end

  assign issue_final  = !backward_slot && forward_index == last_index;
  assign forward_pop  = advance && issue && !backward_slot && (forward_index[1:0] == 2'd3 || issue_final);
  assign backward_pop = advance && issue && backward_slot && backward_index[1:0] == 2'd0;

  // ---------------------------------------------------------------- derotation table
  assign nearest   = 6'((issue_theta + 16'd512) >> 10);
  assign fraction  = nearest[3:0];
  assign sine_low  = quarter_sine({1'b0, fraction});
  assign sine_high = quarter_sine(5'd16 - {1'b0, fraction});

  // ---------------------------------------------------------------- directions and loop
  // Each direction updates its phase in the cycle after it issues, when the
  // error of its symbol before has just been written.
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      active         <= '0;
      backward_slot  <= 1'b0;
      forward_index  <= '0;
      backward_index <= '0;
    end else if (start) begin
      active         <= 2'b11;
      backward_slot  <= 1'b0;
      forward_index  <= {1'b0, length[9:6], 5'd0};
      backward_index <= {1'b0, length[9:6], 5'd0} - 10'd1;
    end else if (advance) begin
      backward_slot <= !backward_slot;
      if (issue && !backward_slot) begin
        forward_index <= forward_index + 10'd1;
        if (issue_final) begin
          active[0] <= 1'b0;
        end
      end
      if (issue && backward_slot) begin
        backward_index <= backward_index - 10'd1;
        if (backward_index == 10'd0) begin
          active[1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (start) begin
      theta[0]          <= start_phase;
      theta[1]          <= start_phase - frequency;
      step[0]           <= frequency;
      step[1]           <= -frequency;
      error_previous[0] <= '0;
      error_previous[1] <= '0;
    end else if (advance) begin
      if (a_valid) begin
        theta[a_backward] <= theta[a_backward] + step[a_backward] + {14'(loop_error), 2'b00};
      end
      if (b_valid) begin
        error_previous[b_backward] <= error;
      end
    end
  end

  // ---------------------------------------------------------------- stage A
  always_ff @(posedge clk_half) begin
    if (!half_reset_n || start) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk_half) begin
    if (advance) begin
      a_backward        <= backward_slot;
      a_final           <= issue_final;
      a_index           <= issue_index;
      a_sample_i        <= issue_sample[7:0];
      a_sample_q        <= issue_sample[15:8];
      a_cosine          <= nearest[4] ? sine_low : sine_high;
      a_sine            <= nearest[4] ? sine_high : sine_low;
      a_cosine_negative <= nearest[5] ^ nearest[4];
      a_sine_negative   <= nearest[5];
    end
  end

  // ---------------------------------------------------------------- stage B
  always_ff @(posedge clk_half) begin
    if (!half_reset_n || start) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (advance) begin
      b_backward        <= a_backward;
      b_final           <= a_final;
      b_index           <= a_index;
      b_i_cosine        <= a_sample_i * signed'({1'b0, a_cosine});
      b_q_sine          <= a_sample_q * signed'({1'b0, a_sine});
      b_q_cosine        <= a_sample_q * signed'({1'b0, a_cosine});
      b_i_sine          <= a_sample_i * signed'({1'b0, a_sine});
      b_cosine_negative <= a_cosine_negative;
      b_sine_negative   <= a_sine_negative;
    end
  end

  // ---------------------------------------------------------------- stage C
  // A sample of at most 128 times a product of at most 256 fits 16 bits. The
  // rotated sum stays within 128 * (181 + 181), so the soft symbol is at most
  // 362 and the saturation to 511 never acts.
  always_comb begin
    rotated_i   = (b_cosine_negative ? -17'(b_i_cosine) : 17'(b_i_cosine)) + (b_sine_negative ? -17'(b_q_sine) : 17'(b_q_sine));
    rotated_q   = (b_cosine_negative ? -17'(b_q_cosine) : 17'(b_q_cosine)) - (b_sine_negative ? -17'(b_i_sine) : 17'(b_i_sine));
    soft_i      = 10'(rotated_i >>> 7);
    soft_q      = 10'(rotated_q >>> 7);
    magnitude_i = soft_i[9] ? -soft_i : soft_i;
    magnitude_q = soft_q[9] ? -soft_q : soft_q;
    if (magnitude_i >= magnitude_q) begin
      error = soft_i[9] ? -soft_q : soft_q;
    end else begin
      error = soft_q[9] ? soft_i : -soft_i;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_reset_n || start) begin
      symbol_valid <= 1'b0;
    end else if (advance) begin
      symbol_valid <= b_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (advance) begin
      symbol_backward <= b_backward;
      symbol_index    <= b_index;
      symbol_final    <= b_final;
      symbol_data     <= {soft_q, soft_i};
    end
  end

endmodule
