// ============================================================================
// acq_registers.sv
// AXI4-Lite register file and event counters
// ============================================================================

module acq_registers
  import acq_pkg::*;
#(
  localparam int STATUS_WIDTH = TAG_WIDTH + 1 + METRIC_WIDTH + TIMING_WIDTH + BIN_WIDTH + PHASE_WIDTH
)
(
  input  logic                    clk_half,
  input  logic                    reset_n,
  input  logic                    rst_core_n,
  input  logic                    rst_half_n,
  input  logic                    core_hold,
  input  logic                    second_half,

  // AXI4-Lite slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,

  // Configuration
  output logic                    enable,
  output logic [2*UW_SYMBOLS-1:0] uw,
  output logic [METRIC_WIDTH-1:0] threshold,
  output logic [15:0]             slot_timeout,

  // State and events
  input  logic [NUM_SLOTS-1:0]    slot_busy,
  input  logic [NUM_LANES-1:0]    lane_busy,
  input  logic [NUM_SLOTS-1:0]    drop_late,
  input  logic [NUM_SLOTS-1:0]    drop_timeout,
  input  logic                    desc_invalid,
  input  logic                    burst_queued,
  input  logic                    burst_missed,
  input  logic                    status_lost,
  input  logic [4:0]              status_count,
  input  logic [STATUS_WIDTH-1:0] status_head,
  output logic                    status_pop
);

  // ---------------------------------------------------------------- map

  localparam logic [9:0] ID_ADDRESS            = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS       = 10'h001;
  localparam logic [9:0] UW_LO_ADDRESS         = 10'h002;
  localparam logic [9:0] UW_HI_ADDRESS         = 10'h003;
  localparam logic [9:0] THRESHOLD_ADDRESS     = 10'h004;
  localparam logic [9:0] SLOT_TIMEOUT_ADDRESS  = 10'h005;
  localparam logic [9:0] SLOT_BUSY_ADDRESS     = 10'h006;
  localparam logic [9:0] LANE_BUSY_ADDRESS     = 10'h007;
  localparam logic [9:0] BURSTS_DONE_ADDRESS   = 10'h008;
  localparam logic [9:0] BURSTS_MISSED_ADDRESS = 10'h009;
  localparam logic [9:0] DROP_LATE_ADDRESS     = 10'h00A;
  localparam logic [9:0] DROP_TIMEOUT_ADDRESS  = 10'h00B;
  localparam logic [9:0] DESC_INVALID_ADDRESS  = 10'h00C;
  localparam logic [9:0] STATUS_LOST_ADDRESS   = 10'h00D;
  localparam logic [9:0] STATUS_COUNT_ADDRESS  = 10'h010;
  localparam logic [9:0] STATUS_TAG_ADDRESS    = 10'h011;
  localparam logic [9:0] STATUS_PEAK_ADDRESS   = 10'h012;
  localparam logic [9:0] STATUS_FREQ_ADDRESS   = 10'h013;
  localparam logic [9:0] STATUS_POP_ADDRESS    = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h41435131;

  localparam int NUM_COUNTERS  = 6;
  localparam int BURSTS_DONE   = 0;
  localparam int BURSTS_MISSED = 1;
  localparam int DROP_LATE     = 2;
  localparam int DROP_TIMEOUT  = 3;
  localparam int DESC_INVALID  = 4;
  localparam int STATUS_LOST   = 5;

  logic        write_address_full;
  logic        write_data_full;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        read_pending;
  logic [9:0]  read_address;
  logic [31:0] read_value;
  logic        port_open;
  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic [31:0] write_mask;
  logic        counter_clear;

  logic [NUM_SLOTS-1:0]    late_events;
  logic [NUM_SLOTS-1:0]    timeout_events;
  logic [4:0]              late_count;
  logic [4:0]              timeout_count;
  logic [4:0]              increment [NUM_COUNTERS];
  logic [31:0]             counters [NUM_COUNTERS];

  logic [TAG_WIDTH-1:0]    head_tag;
  logic                    head_detected;
  logic [METRIC_WIDTH-1:0] head_peak;
  logic [TIMING_WIDTH-1:0] head_timing;
  logic [BIN_WIDTH-1:0]    head_bin;
  logic [PHASE_WIDTH-1:0]  head_frequency;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // No transfer is accepted or presented in a cycle that follows an edge
  // sampling a reset at the port. The readies are registers, so a handshake
  // at that edge itself is refused here.
  assign port_open     = rst_half_n & rst_core_n & ~core_hold;
  assign address_taken = s_axi_awvalid & s_axi_awready & port_open;
  assign data_taken    = s_axi_wvalid & s_axi_wready & port_open;
  assign read_taken    = s_axi_arvalid & s_axi_arready & port_open;

  // ---------------------------------------------------------------- write channel

  assign write_perform = write_address_full & write_data_full & ~s_axi_bvalid;

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_bvalid       <= 1'b0;
    end else begin
      if (address_taken) begin
        write_address_full <= 1'b1;
      end else if (write_perform) begin
        write_address_full <= 1'b0;
      end
      if (data_taken) begin
        write_data_full <= 1'b1;
      end else if (write_perform) begin
        write_data_full <= 1'b0;
      end
      if (write_perform) begin
        s_axi_bvalid <= port_open;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end else if (!port_open) begin
        s_axi_bvalid <= 1'b0;
      end
      s_axi_awready <= port_open & ~write_perform & ~s_axi_bvalid & ~(write_address_full | (s_axi_awvalid & s_axi_awready));
      s_axi_wready  <= port_open & ~write_perform & ~s_axi_bvalid & ~(write_data_full | (s_axi_wvalid & s_axi_wready));
    end
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{write_strobe[b]}};
    end
  end

  // ---------------------------------------------------------------- configuration registers

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      enable       <= 1'b0;
      uw           <= '0;
      threshold    <= METRIC_WIDTH'(16'h1000);
      slot_timeout <= 16'h0400;
    end else if (write_perform) begin
      case (write_address)
        CONTROL_ADDRESS: begin
          if (write_strobe[0]) begin
            enable <= write_data[0];
          end
        end
        UW_LO_ADDRESS: begin
          uw[31:0] <= (uw[31:0] & ~write_mask) | (write_data & write_mask);
        end
        UW_HI_ADDRESS: begin
          uw[63:32] <= (uw[63:32] & ~write_mask) | (write_data & write_mask);
        end
        THRESHOLD_ADDRESS: begin
          threshold <= (threshold & ~write_mask[METRIC_WIDTH-1:0]) | (write_data[METRIC_WIDTH-1:0] & write_mask[METRIC_WIDTH-1:0]);
        end
        SLOT_TIMEOUT_ADDRESS: begin
          slot_timeout <= (slot_timeout & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
        default: begin
        end
      endcase
    end
  end

  assign counter_clear = write_perform & (write_address == CONTROL_ADDRESS) & write_strobe[0] & write_data[1];
  assign status_pop    = write_perform & (write_address == STATUS_POP_ADDRESS);

  // ---------------------------------------------------------------- counters

  // Drop events come from clk_qtr slot registers, which hold for two clk_half
  // cycles. They are taken only at the edge in the middle of the clk_qtr
  // period, so each counts once.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      late_events    <= '0;
      timeout_events <= '0;
    end else begin
      late_events    <= second_half ? '0 : drop_late;
      timeout_events <= second_half ? '0 : drop_timeout;
    end
  end

  always_comb begin
    late_count    = '0;
    timeout_count = '0;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      late_count    = late_count + {4'b0, late_events[k]};
      timeout_count = timeout_count + {4'b0, timeout_events[k]};
    end
  end

  assign increment[BURSTS_DONE]   = {4'b0, burst_queued};
  assign increment[BURSTS_MISSED] = {4'b0, burst_missed};
  assign increment[DROP_LATE]     = late_count;
  assign increment[DROP_TIMEOUT]  = timeout_count;
  assign increment[DESC_INVALID]  = {4'b0, desc_invalid};
  assign increment[STATUS_LOST]   = {4'b0, status_lost};

  // Counters saturate. A clear in the cycle of an event leaves the event
  // counted.
  always_ff @(posedge clk_half) begin
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (!reset_n) begin
        counters[c] <= '0;
      end else if (counter_clear) begin
        counters[c] <= {27'b0, increment[c]};
      end else if ({1'b0, counters[c]} + {28'b0, increment[c]} > 33'hFFFFFFFF) begin
        counters[c] <= '1;
      end else begin
        counters[c] <= counters[c] + {27'b0, increment[c]};
      end
    end
  end

  // ---------------------------------------------------------------- read channel

  assign {head_tag, head_detected, head_peak, head_timing, head_bin, head_frequency} = status_head;

  always_comb begin
    case (read_address)
      ID_ADDRESS:            read_value = ID_VALUE;
      CONTROL_ADDRESS:       read_value = {31'b0, enable};
      UW_LO_ADDRESS:         read_value = uw[31:0];
      UW_HI_ADDRESS:         read_value = uw[63:32];
      THRESHOLD_ADDRESS:     read_value = {18'b0, threshold};
      SLOT_TIMEOUT_ADDRESS:  read_value = {16'b0, slot_timeout};
      SLOT_BUSY_ADDRESS:     read_value = {16'b0, slot_busy};
      LANE_BUSY_ADDRESS:     read_value = {24'b0, lane_busy};
      BURSTS_DONE_ADDRESS:   read_value = counters[BURSTS_DONE];
      BURSTS_MISSED_ADDRESS: read_value = counters[BURSTS_MISSED];
      DROP_LATE_ADDRESS:     read_value = counters[DROP_LATE];
      DROP_TIMEOUT_ADDRESS:  read_value = counters[DROP_TIMEOUT];
      DESC_INVALID_ADDRESS:  read_value = counters[DESC_INVALID];
      STATUS_LOST_ADDRESS:   read_value = counters[STATUS_LOST];
      STATUS_COUNT_ADDRESS:  read_value = {27'b0, status_count};
      STATUS_TAG_ADDRESS:    read_value = {15'b0, head_detected, head_tag};
      STATUS_PEAK_ADDRESS:   read_value = {head_bin, 2'b0, head_timing, 2'b0, head_peak};
      STATUS_FREQ_ADDRESS:   read_value = {16'b0, head_frequency};
      default:               read_value = '0;
    endcase
  end

  // The register values are sampled at the edge that raises rvalid, so a write
  // or a pop performed at that edge is not seen by the read.
  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      read_pending  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_pending <= read_taken;
      if (read_pending) begin
        s_axi_rvalid <= port_open;
      end else if (s_axi_rready || !port_open) begin
        s_axi_rvalid <= 1'b0;
      end
      s_axi_arready <= port_open & ~(s_axi_arvalid & s_axi_arready) & ~read_pending & ~(s_axi_rvalid & ~s_axi_rready);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
