// Slice command and estimate registers

module lachute_fanout
  import lachute_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              epoch_bit,

  // key after lookup, edge 2
  input  logic                              key2_valid,
  input  logic [KEY_BITS-1:0]               key2,
  input  logic [UNITS_BITS-1:0]             units2,
  input  logic [LEVELS-1:0]                 enable2,

  // merge queries
  input  logic                              merge_active,
  input  logic                              query_valid,
  input  logic [1:0]                        query_level,
  input  logic [KEY_BITS-1:0]               query_prefix,
  output logic                              query_result_valid,
  output logic [COUNT_BITS-1:0]             query_result_value,

  // sweep and clear from the epoch control
  input  logic [LEVELS-1:0]                 sweep_valid,
  input  logic [1:0]                        sweep_op,

  // slice pins
  output logic [LEVELS-1:0]                 slice_cmd_valid,
  output logic [LEVELS-1:0][1:0]            slice_cmd_op,
  output logic [LEVELS-1:0][KEY_BITS-1:0]   slice_cmd_prefix,
  output logic [LEVELS-1:0][UNITS_BITS-1:0] slice_cmd_units,
  output logic [LEVELS-1:0]                 slice_cmd_epoch,
  input  logic [LEVELS-1:0]                 slice_est_valid,
  input  logic [LEVELS-1:0][COUNT_BITS-1:0] slice_est_value,
  input  logic [LEVELS-1:0]                 slice_est_split,
  input  logic [LEVELS-1:0]                 slice_est_report,
  input  logic [LEVELS-1:0]                 slice_busy,

  // estimates, edge 10
  output logic [LEVELS-1:0]                 est_valid,
  output logic [LEVELS-1:0]                 est_split,
  output logic [LEVELS-1:0]                 est_report,
  output logic [LEVELS-1:0]                 busy
);

  localparam int QUERY_STAGES = 8;

  logic [LEVELS-1:0][COUNT_BITS-1:0] est_value;
  logic [KEY_BITS-1:0] source_prefix;

  assign source_prefix = merge_active ? query_prefix : key2;

  // Register the commands under each slice
  for (genvar level = 0; level < LEVELS; level++) begin : g_slice
    localparam int PREFIX_BITS = 16 * (level + 1);

    logic                   sweep_hit;
    logic                   query_hit;
    logic                   update_hit;
    logic                   command;
    logic [1:0]             op;
    logic [PREFIX_BITS-1:0] prefix;

    assign sweep_hit = sweep_valid[level];
    assign query_hit = merge_active && query_valid && query_level == 2'(level);
    assign update_hit = key2_valid && enable2[level];
    assign command = sweep_hit || query_hit || update_hit;

    always_comb begin
      if (sweep_hit) begin
        op = sweep_op;
      end else if (query_hit) begin
        op = OP_QUERY;
      end else begin
        op = OP_UPDATE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_cmd_valid[level] <= 1'b0;
        slice_cmd_op[level] <= OP_UPDATE;
      end else begin
        slice_cmd_valid[level] <= command;
        slice_cmd_op[level] <= op;
      end
    end

    always_ff @(posedge clk) begin
      if (command) begin
        prefix <= source_prefix[KEY_BITS-1:KEY_BITS-PREFIX_BITS];
        slice_cmd_units[level] <= units2;
        slice_cmd_epoch[level] <= epoch_bit;
      end
    end

    if (PREFIX_BITS < KEY_BITS) begin : g_masked
      assign slice_cmd_prefix[level] = {prefix, {(KEY_BITS - PREFIX_BITS){1'b0}}};
    end else begin : g_full
      assign slice_cmd_prefix[level] = prefix;
    end
  end

  // Register estimates and busy flags under each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= '0;
      busy <= '0;
    end else begin
      est_valid <= slice_est_valid;
      busy <= slice_busy;
    end
  end

  always_ff @(posedge clk) begin
    est_value <= slice_est_value;
    est_split <= slice_est_split;
    est_report <= slice_est_report;
  end

  // Follow each query to its estimate. Results leave in order, 9 cycles after the query.
  logic [QUERY_STAGES-1:0]      query_stage_valid;
  logic [QUERY_STAGES-1:0][1:0] query_stage_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_stage_valid <= '0;
      query_result_valid <= 1'b0;
    end else begin
      query_stage_valid <= {query_stage_valid[QUERY_STAGES-2:0], merge_active && query_valid};
      query_result_valid <= query_stage_valid[QUERY_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    query_stage_level <= {query_stage_level[QUERY_STAGES-2:0], query_level};
    if (query_stage_valid[QUERY_STAGES-1]) begin
      query_result_value <= est_value[query_stage_level[QUERY_STAGES-1]];
    end
  end

  // Check that every query finds its estimate and that no key meets the merge
  // The checks wait for the first reset, as in the expansion lookup.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (query_stage_valid[QUERY_STAGES-1]) begin
        assert (est_valid[query_stage_level[QUERY_STAGES-1]]);
      end
      assert (!(merge_active && key2_valid));
    end
  end
`endif

endmodule
