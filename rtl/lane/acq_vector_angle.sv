// ============================================================================
// acq_vector_angle.sv
// Iterative vectoring CORDIC, one step per cycle
// ============================================================================

module acq_vector_angle (
  input  logic               clk_half,
  input  logic               half_reset_n,
  input  logic               start,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int STEPS = 14;

  logic               fold;
  logic               busy;
  logic [3:0]         step;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic [15:0]        step_angle;

  // ---------------------------------------------------------------- arctangent table
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // ---------------------------------------------------------------- control
  // The fold to the right half plane takes a cycle of its own, so the
  // negation is kept off the load path.
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      fold <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      fold <= start;
      done <= busy && step == 4'(STEPS - 1);
      if (fold) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
        end
        step <= step + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- fold and rotate
  always_ff @(posedge clk_half) begin
    if (start) begin
      x <= x_in;
      y <= y_in;
    end else if (fold) begin
      if (x < 0) begin
        x     <= -x;
        y     <= -y;
        angle <= 16'd32768;
      end else begin
        angle <= 16'd0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

endmodule
