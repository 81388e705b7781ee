// ============================================================================
// acq_peak_select.sv
// Bin metric, compare tree and running peak
// ============================================================================

module acq_peak_select
  import acq_pkg::*;
(
  input  logic                                             clk_core,
  input  logic                                             rst_core_n,
  input  logic                                             clear,
  input  logic                                             candidate_valid,
  input  logic                                             candidate_last,
  input  logic                                             candidate_last_pass,
  input  logic [TIMING_WIDTH-1:0]                          candidate_hypothesis,
  input  logic [BIN_WIDTH-1:0]                             candidate_bin_base,
  input  logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0] correlation_i,
  input  logic [BINS_PER_CYCLE-1:0][CORRELATION_WIDTH-1:0] correlation_q,
  output logic                                             finished,
  output logic [METRIC_WIDTH-1:0]                          peak,
  output logic [TIMING_WIDTH-1:0]                          timing,
  output logic [BIN_WIDTH-1:0]                             bin
);

  localparam int BINS            = BINS_PER_CYCLE;
  localparam int LEVELS          = (BINS > 1) ? $clog2(BINS) : 1;
  localparam int LEAVES          = 1 << LEVELS;
  localparam int LAST_PASS_BINS  = NUM_BINS - (NUM_PASSES - 1) * BINS;
  localparam int MAGNITUDE_WIDTH = CORRELATION_WIDTH - 1;
  localparam int DEPTH           = LEVELS + 2;

  // ---------------------------------------------------------------- candidate tags
  // Stage 0 holds the magnitudes, stage 1 the metrics and stage 1 + l the
  // winners of tree level l.
  logic                    tag_valid     [DEPTH];
  logic                    tag_last      [DEPTH];
  logic                    tag_last_pass [2];
  logic [TIMING_WIDTH-1:0] tag_hypothesis [DEPTH];
  logic [BIN_WIDTH-1:0]    tag_bin_base   [DEPTH];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_last[stage]  <= 1'b0;
      end
    end else begin
      tag_valid[0] <= candidate_valid;
      tag_last[0]  <= candidate_last;
      for (int stage = 1; stage < DEPTH; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_last[stage]  <= tag_last[stage-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    tag_last_pass[0]  <= candidate_last_pass;
    tag_last_pass[1]  <= tag_last_pass[0];
    tag_hypothesis[0] <= candidate_hypothesis;
    tag_bin_base[0]   <= candidate_bin_base;
    for (int stage = 1; stage < DEPTH; stage++) begin
      tag_hypothesis[stage] <= tag_hypothesis[stage-1];
      tag_bin_base[stage]   <= tag_bin_base[stage-1];
    end
  end

  // ---------------------------------------------------------------- metric
  logic [METRIC_WIDTH-1:0] metric [BINS];

  for (genvar b = 0; b < BINS; b++) begin : g_metric
    logic signed [CORRELATION_WIDTH-1:0] value_i;
    logic signed [CORRELATION_WIDTH-1:0] value_q;
    logic [MAGNITUDE_WIDTH-1:0]          magnitude_i;
    logic [MAGNITUDE_WIDTH-1:0]          magnitude_q;

    assign value_i = correlation_i[b];
    assign value_q = correlation_q[b];

    always_ff @(posedge clk_core) begin
      magnitude_i <= MAGNITUDE_WIDTH'(value_i < 0 ? -value_i : value_i);
      magnitude_q <= MAGNITUDE_WIDTH'(value_q < 0 ? -value_q : value_q);
    end

    always_ff @(posedge clk_core) begin
      if (magnitude_i >= magnitude_q) begin
        metric[b] <= METRIC_WIDTH'(magnitude_i) + METRIC_WIDTH'(magnitude_q >> 1);
      end else begin
        metric[b] <= METRIC_WIDTH'(magnitude_q) + METRIC_WIDTH'(magnitude_i >> 1);
      end
    end
  end

  // ---------------------------------------------------------------- compare tree
  // Node n of the heap has children 2n and 2n+1, the leaves are LEAVES to
  // 2*LEAVES-1 and node 1 is the root. The higher bin wins only when it is
  // strictly larger.
  logic [METRIC_WIDTH-1:0] node_metric [1:2*LEAVES-1];
  logic [LEVELS-1:0]       node_offset [1:2*LEAVES-1];
  logic                    node_valid  [1:2*LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < BINS) begin : g_bin
      assign node_metric[LEAVES + leaf] = metric[leaf];
      assign node_valid[LEAVES + leaf]  = (leaf < LAST_PASS_BINS) || !tag_last_pass[1];
    end else begin : g_pad
      assign node_metric[LEAVES + leaf] = '0;
      assign node_valid[LEAVES + leaf]  = 1'b0;
    end
    assign node_offset[LEAVES + leaf] = LEVELS'(leaf);
  end

  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    logic take_right;

    assign take_right = node_valid[2*node + 1]
                        && (!node_valid[2*node] || node_metric[2*node + 1] > node_metric[2*node]);

    always_ff @(posedge clk_core) begin
      node_metric[node] <= take_right ? node_metric[2*node + 1] : node_metric[2*node];
      node_offset[node] <= take_right ? node_offset[2*node + 1] : node_offset[2*node];
      node_valid[node]  <= node_valid[2*node] || node_valid[2*node + 1];
    end
  end

  // ---------------------------------------------------------------- running peak
  // The first candidate of a search is hypothesis 0 in bin 0, so clearing
  // the peak to zero there gives the same result as loading that candidate.
  logic update;

  assign update = tag_valid[DEPTH-1] && node_valid[1] && node_metric[1] > peak;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || clear) begin
      peak   <= '0;
      timing <= '0;
      bin    <= '0;
    end else if (update) begin
      peak   <= node_metric[1];
      timing <= tag_hypothesis[DEPTH-1];
      bin    <= tag_bin_base[DEPTH-1] + BIN_WIDTH'(node_offset[1]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      finished <= 1'b0;
    end else begin
      finished <= tag_last[DEPTH-1];
    end
  end

endmodule
