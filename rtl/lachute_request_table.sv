// Report request table

module lachute_request_table
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LEVELS-1:0]       req_valid,
  input  logic [LEVELS-1:0][63:0] req_prefix,
  input  logic                    flush,

  output logic                    head_valid,
  output logic [1:0]              head_level,
  output logic [63:0]             head_prefix,
  output logic [1:0][5:0]         head_set,
  input  logic                    pop,
  output logic                    waiting,

  output logic                    ev_request_dropped
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int BACKLOG_BITS = 16;
  localparam logic [BACKLOG_BITS-1:0] BACKLOG_MAX = {BACKLOG_BITS{1'b1}};

  logic [LEVELS-1:0]                   stage_valid;
  logic [LEVELS-1:0]                   filled;
  logic [LEVELS-1:0][63:0]             level_prefix;
  logic [LEVELS-1:0][1:0][5:0]         level_set;
  logic [LEVELS-1:0]                   drop;
  logic [LEVELS-1:0][POINTER_BITS-1:0] level_waiting;
  logic [1:0]                          start_level;
  logic [15:0]                         random;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = 16 * (level + 1);

    logic [WIDTH-1:0]        stage_prefix;
    logic [1:0][5:0]         stage_set;
    logic [WIDTH-1:0]        entry_prefix [ENTRIES];
    logic [1:0][5:0]         entry_set [ENTRIES];
    logic [ENTRIES-1:0]      entry_used;
    logic [ENTRIES-1:0]      entry_hit;
    logic [POINTER_BITS-1:0] taken;
    logic [POINTER_BITS-1:0] served;
    logic                    known;
    logic                    full;
    logic                    store;
    logic                    level_pop;
    logic                    gated_clk;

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
    end

    // Hash the list sets as the request is stored, so that the head goes to
    // the insert engine without a hash behind the read multiplexer.
    assign stage_set[0] = list_hash(0, 64'(stage_prefix) << (64 - WIDTH));
    assign stage_set[1] = list_hash(1, 64'(stage_prefix) << (64 - WIDTH));

    // The entries are clocked only in cycles with a request, and the compare
    // result selects the entry, so that it does not reach the clock gate.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[level]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // compare with the prefixes taken last, and store a new one over the
    // oldest entry, which has been served
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      logic [WIDTH-1:0] prefix;
      logic [1:0][5:0]  set;

      assign entry_hit[index] = entry_used[index] && entry_prefix[index] == stage_prefix;

      always_ff @(posedge gated_clk) begin
        if (store && taken[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
          prefix <= stage_prefix;
          set <= stage_set;
        end
      end

      assign entry_prefix[index] = prefix;
      assign entry_set[index] = set;
    end

    assign known = |entry_hit;
    assign full = level_waiting[level] == POINTER_BITS'(ENTRIES);
    assign store = stage_valid[level] && !known && !full;
    assign drop[level] = stage_valid[level] && !known && (full || flush);
    assign level_pop = pop && head_valid && head_level == 2'(level);

    // move the pointers, and forget the epoch's prefixes when the merge begins
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        entry_used <= '0;
        taken <= '0;
        served <= '0;
      end else begin
        if (store) begin
          entry_used[taken[INDEX_BITS-1:0]] <= 1'b1;
        end
        taken <= taken + POINTER_BITS'(store);
        served <= served + POINTER_BITS'(level_pop);
      end
    end

    assign level_waiting[level] = taken - served;
    assign filled[level] = taken != served;
    assign level_prefix[level] = 64'(entry_prefix[served[INDEX_BITS-1:0]]) << (64 - WIDTH);
    assign level_set[level] = entry_set[served[INDEX_BITS-1:0]];
  end

  // Start the search for a waiting level at a pseudo-random offset. Strict
  // turns serve each level at a fixed period, and requests that repeat at a
  // multiple of it would then find the table full every time and shut out
  // the prefixes in between.
  always_comb begin
    logic [1:0] candidate;
    head_valid = 1'b0;
    head_level = '0;
    for (int offset = 0; offset < LEVELS; offset++) begin
      candidate = start_level + 2'(offset);
      if (!head_valid && filled[candidate]) begin
        head_valid = 1'b1;
        head_level = candidate;
      end
    end
  end

  assign start_level = random[1:0];

  // step a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) at every pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      random <= 16'h1;
    end else if (pop && head_valid) begin
      random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
    end
  end

  assign head_prefix = level_prefix[head_level];
  assign head_set = level_set[head_level];
  assign waiting = filled != '0 || stage_valid != '0;

  // Drops can come from every level in one cycle, and a flush abandons what
  // still waits, so the drops are registered, added up and leave a backlog
  // as one event per cycle.
  logic [LEVELS-1:0]       dropped;
  logic [6:0]              abandoned;
  logic [7:0]              drop_count;
  logic [BACKLOG_BITS-1:0] backlog;
  logic [BACKLOG_BITS:0]   backlog_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      abandoned <= '0;
    end else begin
      dropped <= drop;
      abandoned <= flush ? 7'(level_waiting[0]) + 7'(level_waiting[1]) + 7'(level_waiting[2]) + 7'(level_waiting[3]) : '0;
    end
  end

  assign drop_count = 8'(dropped[0]) + 8'(dropped[1]) + 8'(dropped[2]) + 8'(dropped[3]) + 8'(abandoned);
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
