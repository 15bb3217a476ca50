// Report request filter

module lachute_request_filter
  import lachute_pkg::*;
#(
  parameter int LIMIT = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LEVELS-1:0]       req_valid,
  input  logic [KEY_BITS-1:0]     req_key,
  input  logic [LEVELS-2:0][8:0]  req_parent,
  input  logic [LEVELS-2:0]       req_parent_replaced,

  input  logic                    table_write_valid,
  input  logic [1:0]              table_write_level,
  input  logic [8:0]              table_write_word,
  input  logic                    table_write_replaces,

  input  logic                    flush,
  input  logic                    found_current,
  input  logic [1:0]              found_level,

  output logic                    row_valid,
  output logic [KEY_BITS-1:0]     row_key,
  output logic [LEVELS-1:0]       row_levels,
  output logic [LEVELS-1:0]       refused
);

  localparam int TAKEN_BITS = $clog2(LIMIT + 1);

  logic [LEVELS-1:0] take;
  logic [LEVELS-1:0] refuse;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    // A /16 is named by its own bits, and a longer prefix by its parent's
    // table word and its last 16 bits.
    localparam int PARENT_BITS = level == 0 ? 0 : 9;
    localparam int NAME_BITS = PARENT_BITS + 16;

    logic [NAME_BITS-1:0]    name;
    logic                    replaced;
    logic                    dropped_here;
    logic [NAME_BITS-1:0]    entry_name [LIMIT];
    logic [LIMIT-1:0]        entry_valid;
    logic [LIMIT-1:0]        entry_hit;
    logic [LIMIT-1:0]        entry_dropped;
    logic                    pending_valid;
    logic [NAME_BITS-1:0]    pending_name;
    logic                    pending_dropped;
    logic [TAKEN_BITS-1:0]   count;
    logic                    known;
    logic                    record;
    logic                    gated_clk;

    if (level == 0) begin : g_top
      assign name = req_key[63:48];
      assign replaced = 1'b0;
      assign dropped_here = 1'b0;
      assign entry_dropped = '0;
      assign pending_dropped = 1'b0;
    end else begin : g_lower
      logic invalidate;

      assign name = {req_parent[level-1], req_key[63-16*level -: 16]};
      assign replaced = req_parent_replaced[level-1];
      assign invalidate = table_write_valid && table_write_replaces && table_write_level == 2'(level - 1);
      assign dropped_here = invalidate && table_write_word == req_parent[level-1];
      assign pending_dropped = invalidate && pending_name[NAME_BITS-1 -: 9] == table_write_word;

      // Drop the names whose parent word now holds another prefix
      for (genvar index = 0; index < LIMIT; index++) begin : g_drop
        assign entry_dropped[index] = invalidate && entry_name[index][NAME_BITS-1 -: 9] == table_write_word;
      end
    end

    // Compare with every prefix taken in the epoch, and with the one that is
    // about to be recorded
    for (genvar index = 0; index < LIMIT; index++) begin : g_hit
      assign entry_hit[index] = entry_valid[index] && entry_name[index] == name;
    end

    assign known = |entry_hit || (pending_valid && pending_name == name);
    assign take[level] = req_valid[level] && !known && count != TAKEN_BITS'(LIMIT);
    assign refuse[level] = req_valid[level] && !known && count == TAKEN_BITS'(LIMIT);

    // A request whose parent word changed since its lookup is taken but not
    // recorded, because its name may already mean another prefix.
    assign record = take[level] && !replaced && !dropped_here;

    // Hold the new name for a cycle, so that the names' clock gate is enabled
    // by a register rather than by the compare
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        pending_valid <= 1'b0;
      end else begin
        pending_valid <= record;
      end
    end

    always_ff @(posedge clk) begin
      if (record) begin
        pending_name <= name;
      end
    end

    // Shift the names by one entry for each name recorded
    clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar index = 0; index < LIMIT; index++) begin : g_entry
      logic [NAME_BITS-1:0] stored;
      logic [NAME_BITS-1:0] shifted;

      if (index == 0) begin : g_first
        assign shifted = pending_name;
      end else begin : g_next
        assign shifted = entry_name[index-1];
      end

      always_ff @(posedge gated_clk) begin
        stored <= shifted;
      end

      assign entry_name[index] = stored;
    end

    // Count the prefixes taken, less those that the insert finds already
    // listed, and forget them when the merge begins
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        entry_valid <= '0;
        count <= '0;
      end else begin
        if (pending_valid) begin
          entry_valid <= {entry_valid[LIMIT-2:0] & ~entry_dropped[LIMIT-2:0], !pending_dropped};
        end else begin
          entry_valid <= entry_valid & ~entry_dropped;
        end
        count <= count + TAKEN_BITS'(take[level]) - TAKEN_BITS'(found_current && found_level == 2'(level));
      end
    end
  end

  // Register the taken levels of the key as one row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_levels <= '0;
      refused <= '0;
    end else begin
      row_valid <= take != '0;
      row_levels <= take;
      refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (take != '0) begin
      row_key <= req_key;
    end
  end

endmodule
