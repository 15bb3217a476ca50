// Report request queue

module lachute_request_queue
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    row_valid,
  input  logic [KEY_BITS-1:0]     row_key,
  input  logic [LEVELS-1:0]       row_levels,
  input  logic [LEVELS-1:0]       refused,
  input  logic                    flush,

  output logic                    head_valid,
  output logic [1:0]              head_level,
  output logic [KEY_BITS-1:0]     head_prefix,
  output logic [1:0][5:0]         head_set,
  input  logic                    pop,
  output logic                    waiting,

  output logic                    ev_request_dropped
);

  localparam int ROWS = 256;
  localparam int ADDRESS_BITS = 8;
  localparam int BACKLOG_BITS = 16;
  localparam logic [BACKLOG_BITS-1:0] BACKLOG_MAX = {BACKLOG_BITS{1'b1}};

  logic [ADDRESS_BITS-1:0] tail;
  logic [ADDRESS_BITS-1:0] next_row;
  logic [ADDRESS_BITS:0]   stored;
  logic                    read;
  logic                    read_issued;
  logic                    bypass;
  logic                    write;
  logic [LEVELS-1:0]       read_levels;
  logic [KEY_BITS-1:0]     ram_read_data;
  logic                    store_clk;

  logic                    fetch_valid;
  logic [KEY_BITS-1:0]     fetch_key;
  logic [LEVELS-1:0]       fetch_levels;
  logic                    fetch_move;

  logic [KEY_BITS-1:0]     front_key;
  logic [LEVELS-1:0]       front_levels;
  logic [LEVELS-1:0][1:0][5:0] front_set;
  logic [LEVELS-1:0]       head_mask;

  logic [ADDRESS_BITS:0]   requests;
  logic [ADDRESS_BITS:0]   abandoned;

  // prefix of a key at a level, zero below it
  function automatic logic [KEY_BITS-1:0] prefix_at(input logic [KEY_BITS-1:0] key, input logic [1:0] level);
    logic [KEY_BITS-1:0] mask;
    mask = {KEY_BITS{1'b1}} << (48 - 16 * int'(level));
    return key & mask;
  endfunction

  // Keep the levels of each row in flops beside the key macro
  logic [LEVELS-1:0] row_store [ROWS];

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  for (genvar index = 0; index < ROWS; index++) begin : g_row
    logic [LEVELS-1:0] levels;

    always_ff @(posedge store_clk) begin
      if (tail == ADDRESS_BITS'(index)) begin
        levels <= row_levels;
      end
    end

    assign row_store[index] = levels;
  end

  // A new row goes straight into the fetch register when that is free, and
  // into the macro otherwise. Rows can then leave out of order, but a burst
  // of new prefixes, which writes the macro in every cycle, no longer keeps
  // the insert engine waiting until the burst ends.
  assign fetch_move = fetch_valid && !head_valid;
  assign bypass = row_valid && !read_issued && (!fetch_valid || fetch_move);
  assign write = row_valid && !bypass;

  // Read only in cycles without a new row, when the fetch register is empty
  // or moving on in the same cycle
  assign read = !row_valid && stored != '0 && !read_issued && (!fetch_valid || !head_valid);

  queue_ram_256x64 u_ram (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? tail : next_row),
    .write_data (row_key),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail <= '0;
      next_row <= '0;
      stored <= '0;
      read_issued <= 1'b0;
    end else begin
      tail <= tail + ADDRESS_BITS'(write);
      next_row <= next_row + ADDRESS_BITS'(read);
      stored <= stored + (ADDRESS_BITS + 1)'(write) - (ADDRESS_BITS + 1)'(read);
      read_issued <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_levels <= row_store[next_row];
    end
  end

  // Take the row read, or the new row, into the fetch register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_valid <= 1'b0;
    end else if (read_issued || bypass) begin
      fetch_valid <= 1'b1;
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      fetch_key <= ram_read_data;
      fetch_levels <= read_levels;
    end else if (bypass) begin
      fetch_key <= row_key;
      fetch_levels <= row_levels;
    end
  end

  // Hash the list sets of all four levels as the row moves to the front.
  // The row moves only into an empty front, so that the insert engine's pop
  // does not reach the front's enables.
  assign head_valid = front_levels != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      front_levels <= '0;
    end else if (fetch_move) begin
      front_levels <= fetch_levels;
    end else if (pop && head_valid) begin
      front_levels <= front_levels & ~head_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      front_key <= fetch_key;
      for (int level = 0; level < LEVELS; level++) begin
        front_set[level] <= {list_hash(1, prefix_at(fetch_key, 2'(level))), list_hash(0, prefix_at(fetch_key, 2'(level)))};
      end
    end
  end

  // Serve the levels of a row from /16 down
  always_comb begin
    head_level = '0;
    for (int level = LEVELS - 1; level >= 0; level--) begin
      if (front_levels[level]) begin
        head_level = 2'(level);
      end
    end
  end

  assign head_mask = LEVELS'(1) << head_level;
  assign head_prefix = prefix_at(front_key, head_level);
  assign head_set = front_set[head_level];

  // Count the requests that wait, and those abandoned when the merge begins
  logic [2:0] row_added;

  assign row_added = row_valid ? 3'(row_levels[0]) + 3'(row_levels[1]) + 3'(row_levels[2]) + 3'(row_levels[3]) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= '0;
      abandoned <= '0;
    end else if (flush) begin
      requests <= '0;
      abandoned <= requests;
    end else begin
      abandoned <= '0;
      requests <= requests + (ADDRESS_BITS + 1)'(row_added) - (ADDRESS_BITS + 1)'(pop && head_valid);
    end
  end

  assign waiting = requests != '0;

  // Drops can come from every level in one cycle, and a flush abandons what
  // still waits, so the drops are registered, added up and leave a backlog
  // as one event per cycle.
  logic [LEVELS-1:0]       refused_last;
  logic [ADDRESS_BITS+1:0] drop_count;
  logic [BACKLOG_BITS-1:0] backlog;
  logic [BACKLOG_BITS:0]   backlog_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_last <= '0;
    end else begin
      refused_last <= refused;
    end
  end

  assign drop_count = (ADDRESS_BITS + 2)'(refused_last[0]) + (ADDRESS_BITS + 2)'(refused_last[1])
                      + (ADDRESS_BITS + 2)'(refused_last[2]) + (ADDRESS_BITS + 2)'(refused_last[3])
                      + (ADDRESS_BITS + 2)'(abandoned);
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

`ifndef SYNTHESIS
  // Check that the queue never holds more rows than it has. The flag starts
  // at zero and exists only in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that nothing arrives or leaves in the cycle of a flush, since the
  // list begins the merge or clears only with no request in flight.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !flush) begin
      assert (!(write && stored == (ADDRESS_BITS + 1)'(ROWS)));
    end
    if (rst_n && reset_seen && flush) begin
      assert (!row_valid && !pop);
    end
  end
`endif

endmodule
