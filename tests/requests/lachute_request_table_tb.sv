// Request table four-state testbench

module lachute_request_table_tb;
  import lachute_pkg::*;
  import lachute_hash_pkg::*;

  localparam int ENTRIES = 16;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LEVELS-1:0]       req_valid = '0;
  logic [LEVELS-1:0][63:0] req_prefix = '0;
  logic                    flush = 1'b0;
  logic                    head_valid;
  logic [1:0]              head_level;
  logic [63:0]             head_prefix;
  logic [1:0][5:0]         head_set;
  logic                    pop = 1'b0;
  logic                    waiting;
  logic                    ev_request_dropped;

  int errors = 0;
  int drops = 0;
  bit checking = 1'b0;
  logic [15:0] order = 16'h1;
  logic [LEVELS-1:0] left;
  int order_seen [LEVELS];
  int next_level;

  lachute_request_table #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .req_valid          (req_valid),
    .req_prefix         (req_prefix),
    .flush              (flush),
    .head_valid         (head_valid),
    .head_level         (head_level),
    .head_prefix        (head_prefix),
    .head_set           (head_set),
    .pop                (pop),
    .waiting            (waiting),
    .ev_request_dropped (ev_request_dropped)
  );

  always #5 clk = !clk;

  // follow the LFSR (x^16 + x^14 + x^13 + x^11 + 1) that picks the first
  // level to search, stepped at every pop
  always @(posedge clk) begin
    if (!rst_n) order <= 16'h1;
    else if (pop && head_valid === 1'b1) order <= {order[14:0], order[15] ^ order[13] ^ order[12] ^ order[10]};
  end

  function automatic int first_waiting(logic [LEVELS-1:0] waiting_levels);
    int level;
    first_waiting = -1;
    for (int offset = LEVELS - 1; offset >= 0; offset--) begin
      level = (order[1:0] + offset) % LEVELS;
      if (waiting_levels[level]) first_waiting = level;
    end
  endfunction

  task automatic error(string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // Check the control outputs in every cycle after reset and count drops.
  // An unknown bit is found by an XOR reduction, because $isunknown of a
  // concatenation reads as true in Icarus.
  always @(posedge clk) begin
    if (checking) begin
      if ((^{head_valid, waiting, ev_request_dropped}) === 1'bx)
        error($sformatf("unknown control output: head_valid %b waiting %b ev_request_dropped %b",
                        head_valid, waiting, ev_request_dropped));
      if (head_valid === 1'b1 && (^{head_level, head_prefix}) === 1'bx)
        error($sformatf("head shows level %b prefix %h", head_level, head_prefix));
      if (ev_request_dropped === 1'b1) drops++;
    end
  end

  function automatic logic [63:0] level_mask(int level);
    return ~(64'hffff_ffff_ffff_ffff >> (16 * (level + 1)));
  endfunction

  // distinct prefixes for each level and number below 4,096
  function automatic logic [63:0] prefix_of(int level, int number);
    logic [63:0] prefix;
    prefix = {4'(level), 12'(number), 48'h9abc_def0_1357} ^ {16'h0, {3{16'(number * 40503)}}};
    return prefix & level_mask(level);
  endfunction

  // offer requests in one cycle
  task automatic offer(logic [LEVELS-1:0] valid, logic [LEVELS-1:0][63:0] prefixes);
    @(negedge clk);
    req_valid = valid;
    req_prefix = prefixes;
    @(negedge clk);
    req_valid = '0;
  endtask

  task automatic offer_one(int level, logic [63:0] prefix);
    logic [LEVELS-1:0][63:0] prefixes;
    prefixes = '0;
    prefixes[level] = prefix;
    offer(LEVELS'(1) << level, prefixes);
  endtask

  // take the head within a few cycles and check it
  task automatic take(int level, logic [63:0] prefix, string where);
    int cycles;
    cycles = 0;
    while (head_valid !== 1'b1 && cycles < 8) begin
      @(negedge clk);
      cycles++;
    end
    if (head_valid !== 1'b1) begin
      error($sformatf("%s: level %0d never reached the head (head_valid %b, waiting %b)", where, level, head_valid, waiting));
    end else begin
      if (head_level !== 2'(level) || head_prefix !== prefix)
        error($sformatf("%s: head shows level %0d prefix %h, expected level %0d prefix %h",
                        where, head_level, head_prefix, level, prefix));
      if (head_set !== {list_hash(1, prefix), list_hash(0, prefix)})
        error($sformatf("%s: head sets %h, expected %h", where, head_set, {list_hash(1, prefix), list_hash(0, prefix)}));
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
    end
  endtask

  // wait until nothing waits, checking that no head shows
  task automatic expect_none(string where);
    repeat (6) begin
      @(negedge clk);
      if (head_valid !== 1'b0) error($sformatf("%s: unexpected head at level %0d prefix %h", where, head_level, head_prefix));
    end
    if (waiting !== 1'b0) error($sformatf("%s: waiting is %b with nothing stored", where, waiting));
  endtask

  task automatic expect_drops(int count, string where);
    repeat (count + 4) @(negedge clk);
    if (drops != count) error($sformatf("%s: %0d drops counted, %0d expected", where, drops, count));
    drops = 0;
  endtask

  int next_number = 0;

  // a prefix not offered before
  function automatic logic [63:0] fresh(int level);
    next_number++;
    return prefix_of(level, next_number);
  endfunction

  // store and serve new prefixes at a level, one at a time
  task automatic fill(int level, int count);
    for (int i = 0; i < count; i++) begin
      logic [63:0] prefix;
      prefix = fresh(level);
      offer_one(level, prefix);
      take(level, prefix, $sformatf("fill level %0d", level));
    end
  endtask

  // requests expected to wait, in order of arrival
  logic [63:0] held [$];
  int held_level [$];

  // index of the n-th held request of a level
  function automatic int nth_of_level(int level, int n);
    foreach (held_level[i]) begin
      if (held_level[i] == level) begin
        if (n == 0) return i;
        n--;
      end
    end
    return -1;
  endfunction

  task automatic hold(int level, logic [63:0] prefix);
    held.push_back(prefix);
    held_level.push_back(level);
  endtask

  // serve everything that waits and check it against the held requests
  task automatic serve_all(string where);
    int seen [LEVELS];
    int count;
    int index;
    count = 0;
    for (int level = 0; level < LEVELS; level++) seen[level] = 0;
    @(negedge clk);
    while (head_valid === 1'b1 && count < 100) begin
      index = nth_of_level(int'(head_level), seen[head_level]);
      if (index < 0 || head_prefix !== held[index])
        error($sformatf("%s: level %0d head %h out of order", where, head_level, head_prefix));
      seen[head_level]++;
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
      count++;
    end
    expect_none(where);
    if (count != held.size()) error($sformatf("%s: %0d of %0d requests served", where, count, held.size()));
    held.delete();
    held_level.delete();
  endtask

  task automatic flush_table();
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
  endtask

  initial begin
    logic [LEVELS-1:0][63:0] prefixes;
    logic [63:0] kept [LEVELS];
    int seen [LEVELS];
    int count;

    // reset, then every control output known
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (3) @(negedge clk);
    if (head_valid !== 1'b0 || waiting !== 1'b0 || ev_request_dropped !== 1'b0)
      error($sformatf("after reset: head_valid %b waiting %b ev_request_dropped %b", head_valid, waiting, ev_request_dropped));
    $display("reset: control outputs known and idle");

    // each level alone, in turn and in reverse
    for (int level = 0; level < LEVELS; level++) begin
      kept[level] = fresh(level);
      offer_one(level, kept[level]);
      take(level, kept[level], "one level");
    end
    for (int level = LEVELS - 1; level >= 0; level--) begin
      logic [63:0] prefix;
      prefix = fresh(level);
      offer_one(level, prefix);
      take(level, prefix, "one level, reverse order");
    end
    expect_none("single requests served");
    $display("single requests: every level reached the head");

    // four at once, each served once, the first level searched given by
    // the LFSR
    for (int round = 0; round < 8; round++) begin
      for (int level = 0; level < LEVELS; level++) begin
        prefixes[level] = fresh(level);
        seen[level] = 0;
      end
      offer('1, prefixes);
      left = '1;
      for (int turn = 0; turn < LEVELS; turn++) begin
        next_level = first_waiting(left);
        take(next_level, prefixes[next_level], $sformatf("round %0d turn %0d", round, turn));
        order_seen[turn] = next_level;
        left[next_level] = 1'b0;
        seen[next_level]++;
      end
      expect_none($sformatf("round %0d", round));
      for (int level = 0; level < LEVELS; level++)
        if (seen[level] != 1) error($sformatf("round %0d: level %0d served %0d times", round, level, seen[level]));
      $display("four requests at once: served %0d, %0d, %0d, %0d", order_seen[0], order_seen[1], order_seen[2],
               order_seen[3]);
    end

    // a repeat on consecutive cycles is stored once
    prefixes = '0;
    prefixes[1] = fresh(1);
    @(negedge clk);
    req_valid = 4'b0010;
    req_prefix = prefixes;
    repeat (5) @(negedge clk);
    req_valid = '0;
    take(1, prefixes[1], "repeated request");
    expect_none("repeated request");

    // repeats after the entry was served are not stored again
    offer_one(1, prefixes[1]);
    offer_one(0, kept[0] | 64'h0000_1234_5678_9abc);
    offer_one(3, kept[3]);
    expect_none("repeats of served prefixes");

    // the compare covers the whole /64 and nothing below /16
    offer_one(3, kept[3] ^ 64'h1);
    take(3, kept[3] ^ 64'h1, "/64 prefix one bit apart");
    expect_none("/64 prefix one bit apart");
    if (drops != 0) error($sformatf("repeats: %0d drops counted", drops));
    $display("repeats: stored once, also after their entry was served, and never counted");

    // a prefix is taken again once 16 newer ones of its level were taken
    fill(1, ENTRIES - 1);
    offer_one(1, prefixes[1]);
    expect_none("prefix among the last 16");
    fill(1, 1);
    offer_one(1, prefixes[1]);
    take(1, prefixes[1], "prefix older than the last 16");
    expect_none("prefix older than the last 16");
    $display("ring: a prefix is a repeat among the last 16 taken and taken again after them");

    // a request that finds 16 waiting is dropped, other levels still stored
    for (int i = 0; i < ENTRIES; i++) begin
      hold(2, fresh(2));
      offer_one(2, held[$]);
    end
    prefixes = '0;
    prefixes[2] = fresh(2);
    prefixes[0] = fresh(0);
    hold(0, prefixes[0]);
    offer(4'b0101, prefixes);
    expect_drops(1, "17th waiting request");
    for (int i = 0; i < 3; i++) offer_one(2, prefixes[2]);
    offer_one(2, held[5]);
    expect_drops(3, "requests at the full level");
    serve_all("full level");
    $display("full level: 4 requests dropped, each counted once, and the other level served");

    // drops from every level in the same cycles
    for (int i = 0; i < ENTRIES; i++) begin
      for (int level = 0; level < LEVELS; level++) begin
        prefixes[level] = fresh(level);
        hold(level, prefixes[level]);
      end
      offer('1, prefixes);
    end
    for (int cycle = 0; cycle < 3; cycle++) begin
      for (int level = 0; level < LEVELS; level++) prefixes[level] = fresh(level);
      offer('1, prefixes);
    end
    expect_drops(3 * LEVELS, "every level full");
    serve_all("every level full");
    $display("every level full: 12 requests in 3 cycles dropped and counted");

    // a flush counts the waiting entries and a new request staged with it
    flush_table();
    expect_drops(0, "flush of served entries");
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < level + 1; i++) begin
        hold(level, prefix_of(level, 1000 + 100 * level + i));
        offer_one(level, held[$]);
      end
    end
    @(negedge clk);
    prefixes = '0;
    prefixes[0] = prefix_of(0, 999);
    prefixes[2] = held[3];
    req_valid = 4'b0101;
    req_prefix = prefixes;
    @(negedge clk);
    req_valid = '0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    expect_none("after the flush");
    expect_drops(held.size() + 1, "flush");
    $display("flush: %0d waiting entries and the request staged with it counted", held.size());

    // the same prefixes are taken again after the flush
    hold(0, prefix_of(0, 999));
    foreach (held[i]) offer_one(held_level[i], held[i]);
    count = held.size();
    serve_all("after the flush");
    if (drops != 0) error($sformatf("after the flush: %0d drops counted", drops));
    $display("after the flush: the same %0d prefixes stored and served again", count);

    if (errors == 0) $display("BENCH PASS: request table");
    else $display("BENCH FAIL: request table, %0d errors", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: request table, watchdog expired");
    $finish;
  end

endmodule
