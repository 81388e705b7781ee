// ============================================================================
// acq_descriptor_queue.sv
// Four-entry descriptor queue behind the descriptor port
// ============================================================================

module acq_descriptor_queue
  import acq_pkg::*;
(
  input  logic                     clk_half,
  input  logic                     reset_n,
  input  logic                     rst_core_n,
  input  logic                     rst_half_n,
  input  logic                     rst_qtr_n,
  input  logic                     core_hold,
  input  logic                     qtr_reset_n,
  input  logic                     recovering,
  input  logic                     desc_valid,
  output logic                     desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     pop,
  output logic                     head_valid,
  output logic [TIME_WIDTH-3:0]    head_start,
  output logic [LENGTH_WIDTH-1:0]  head_length,
  output logic [CARRIER_WIDTH-1:0] head_carrier,
  output logic [TAG_WIDTH-1:0]     head_tag
);

  localparam int DEPTH       = 4;
  localparam int ENTRY_WIDTH = TAG_WIDTH + CARRIER_WIDTH + LENGTH_WIDTH + TIME_WIDTH - 2;

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   port_open;
  logic                   offered;
  logic                   push;
  logic                   full_next;

  // ---------------------------------------------------------------- storage

  // desc_ready still holds its value from before a reset at the first edge
  // that samples it, so a descriptor offered there is refused here. The entry
  // is written on the offer alone, since the entry under write_pointer is
  // free whenever desc_ready is high, which keeps the reset ports off the
  // entry enables.
  assign port_open = rst_half_n & rst_core_n & rst_qtr_n;
  assign offered   = desc_valid & desc_ready;
  assign push      = offered & port_open;

  // Bits 63:58 and the two low bits of the window start are not stored.
  always_ff @(posedge clk_half) begin
    if (offered) begin
      entries[write_pointer] <= {desc_data[57:42], desc_data[41:34], desc_data[33:24], desc_data[23:2]};
    end
  end

  assign {head_tag, head_carrier, head_length, head_start} = entries[read_pointer];
  assign head_valid = (count != 3'd0);

  // ---------------------------------------------------------------- pointers

  assign count_next = count + {2'b0, push} - {2'b0, pop};
  assign full_next  = (count + {2'b0, offered} - {2'b0, pop}) == 3'(DEPTH);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // ---------------------------------------------------------------- ready

  // The port resets and their first registers close the port until the
  // recovery after them has begun, so no descriptor is taken in the cycles
  // before the reset reaches the queue. The room check counts the refused
  // offer too, because desc_ready falls at that edge anyway, and the reset
  // ports then reach desc_ready through one gate.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= port_open & ~core_hold & qtr_reset_n & ~recovering & ~full_next;
    end
  end

endmodule
