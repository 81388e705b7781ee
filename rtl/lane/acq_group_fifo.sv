// ============================================================================
// acq_group_fifo.sv
// Symbol group queue from clk_qtr to clk_half
// ============================================================================

module acq_group_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic                     clk_qtr,
  input  logic                     qtr_reset_n,
  input  logic                     write,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     clk_half,
  input  logic                     half_reset_n,
  input  logic                     pop,
  output logic                     ready,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   read_pointer
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_WIDTH:0]        write_pointer;

  // ---------------------------------------------------------------- write side
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (write) begin
      entries[write_pointer[INDEX_WIDTH-1:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------- read side
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign ready = write_pointer != read_pointer;
  assign head  = entries[read_pointer[INDEX_WIDTH-1:0]];

endmodule
