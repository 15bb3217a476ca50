// Recent-request filter

module lachute_request_filter
  import lachute_pkg::*;
#(
  parameter int RECENT = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LEVELS-1:0]       req_valid,
  input  logic [LEVELS-1:0][63:0] req_prefix,
  input  logic [LEVELS-1:0][30:0] req_estimate,
  input  logic                    flush,

  input  logic [LEVELS-1:0]       queue_space,
  output logic [LEVELS-1:0]       push,
  output logic [LEVELS-1:0][63:0] push_prefix,
  output logic [LEVELS-1:0][30:0] push_estimate,
  output logic                    idle,

  output logic                    ev_request_dropped
);

  localparam int BACKLOG_BITS = 16;
  localparam logic [BACKLOG_BITS-1:0] BACKLOG_MAX = {BACKLOG_BITS{1'b1}};

  logic [LEVELS-1:0] stage_valid;
  logic [LEVELS-1:0] drop;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = 16 * (level + 1);

    logic [WIDTH-1:0] stage_prefix;
    logic [30:0]      stage_estimate;
    logic [RECENT-1:0] recent_valid;
    logic [WIDTH-1:0] recent_prefix [RECENT];
    logic [RECENT-1:0] recent_hit;
    logic             repeated;

    // register the request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[level] <= 1'b0;
      end else begin
        stage_valid[level] <= req_valid[level];
      end
    end

    always_ff @(posedge clk) begin
      stage_prefix <= req_prefix[level][63 -: WIDTH];
      stage_estimate <= req_estimate[level];
    end

    // compare with the prefixes queued last
    for (genvar index = 0; index < RECENT; index++) begin : g_recent
      assign recent_hit[index] = recent_valid[index] && recent_prefix[index] == stage_prefix;
    end

    assign repeated = |recent_hit;
    assign push[level] = stage_valid[level] && !repeated && queue_space[level];
    assign drop[level] = stage_valid[level] && !repeated && !queue_space[level];
    assign push_prefix[level] = 64'(stage_prefix) << (64 - WIDTH);
    assign push_estimate[level] = stage_estimate;

    // remember queued prefixes, newest first
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        recent_valid <= '0;
      end else if (push[level]) begin
        recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (push[level]) begin
        recent_prefix[0] <= stage_prefix;
        for (int index = 1; index < RECENT; index++) begin
          recent_prefix[index] <= recent_prefix[index-1];
        end
      end
    end
  end

  assign idle = stage_valid == '0;

  // Up to four requests can be dropped in one cycle, so drops wait in a
  // backlog and leave as one event per cycle.
  logic [2:0]              drop_count;
  logic [BACKLOG_BITS-1:0] backlog;
  logic [BACKLOG_BITS:0]   backlog_total;

  assign drop_count = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);
  assign backlog_total = {1'b0, backlog} + (BACKLOG_BITS + 1)'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      ev_request_dropped <= 1'b0;
    end else if (backlog_total == '0) begin
      ev_request_dropped <= 1'b0;
    end else begin
      ev_request_dropped <= 1'b1;
      if (backlog_total > (BACKLOG_BITS + 1)'(BACKLOG_MAX)) begin
        backlog <= BACKLOG_MAX;
      end else begin
        backlog <= BACKLOG_BITS'(backlog_total - 1'b1);
      end
    end
  end

endmodule
