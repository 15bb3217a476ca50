// Report request path testbench

`timescale 1ns/1ps

module lachute_request_path_tb;
  import lachute_pkg::*;
  import lachute_hash_pkg::*;

  localparam int LIMIT = 64;
  localparam int LOOKUP_DISTANCE = 10;
  localparam int TABLE_LEVELS = 3;
  localparam int TABLE_WORDS = 512;
  localparam int NODES = 1024;
  localparam int RING = 16;

  // Directed cases take table addresses below this one and the random run
  // the addresses from it up.
  localparam int RANDOM_BASE = 200;

  // The insert engine decides a request at the earliest four cycles after
  // its pop, and the bench spreads the decisions over ten more.
  localparam int DECIDE_DELAY = 4;
  localparam int DECIDE_SPREAD = 10;

  // error kinds
  localparam int FILTER = 0;
  localparam int GUARANTEE = 1;
  localparam int QUEUE = 2;
  localparam int EVENTS = 3;
  localparam int UNKNOWN = 4;
  localparam int COUNT = 5;
  localparam int GIVE_BACK = 6;
  localparam int KINDS = 7;

  // why a prefix is taken again
  localparam int IN_FLIGHT = 0;
  localparam int RENAMED = 1;
  localparam int PUSHED_OUT = 2;
  localparam int OTHER = 3;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [LEVELS-1:0]      req_valid = '0;
  logic [KEY_BITS-1:0]    req_key;
  logic [LEVELS-2:0][8:0] req_parent;
  logic [LEVELS-2:0]      req_parent_replaced;
  logic                   table_write_valid = 1'b0;
  logic [1:0]             table_write_level;
  logic [8:0]             table_write_word;
  logic                   table_write_replaces;
  logic                   flush = 1'b0;
  logic                   found_current = 1'b0;
  logic [1:0]             found_level;
  logic                   pop = 1'b0;

  logic                   row_valid;
  logic [KEY_BITS-1:0]    row_key;
  logic [LEVELS-1:0]      row_levels;
  logic [LEVELS-1:0]      refused;
  logic                   head_valid;
  logic [1:0]             head_level;
  logic [KEY_BITS-1:0]    head_prefix;
  logic [1:0][5:0]        head_set;
  logic                   waiting;
  logic                   ev_request_dropped;

  lachute_request_filter #(
    .LIMIT (LIMIT)
  ) u_filter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .req_valid            (req_valid),
    .req_key              (req_key),
    .req_parent           (req_parent),
    .req_parent_replaced  (req_parent_replaced),
    .table_write_valid    (table_write_valid),
    .table_write_level    (table_write_level),
    .table_write_word     (table_write_word),
    .table_write_replaces (table_write_replaces),
    .flush                (flush),
    .found_current        (found_current),
    .found_level          (found_level),
    .row_valid            (row_valid),
    .row_key              (row_key),
    .row_levels           (row_levels),
    .refused              (refused)
  );

  lachute_request_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .row_valid          (row_valid),
    .row_key            (row_key),
    .row_levels         (row_levels),
    .refused            (refused),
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

  int now = 0;

  // errors by kind
  int error_count [KINDS];
  string kind_name [KINDS];
  int errors = 0;
  int shown = 12;

  task automatic fail(int kind, string text);
    errors++;
    error_count[kind]++;
    if (error_count[kind] <= shown)
      $display("ERROR %s at cycle %0d: %s", kind_name[kind], now, text);
    else if (error_count[kind] == shown + 1)
      $display("ERROR %s: further errors of this kind are counted only", kind_name[kind]);
  endtask

  // xorshift, so that a seed gives the same run in every simulator
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int draw(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % 32'(range));
  endfunction

  // Count the levels of a flag set. Icarus gives wrong results for
  // $countones of a cast expression, so the bits are added one by one.
  function automatic int level_count(logic [LEVELS-1:0] flags);
    int total;
    total = 0;
    for (int level = 0; level < LEVELS; level++) total += int'(flags[level]);
    return total;
  endfunction

  function automatic logic [63:0] level_mask(int level);
    return ~(64'hffff_ffff_ffff_ffff >> (16 * (level + 1)));
  endfunction

  // prefix tree
  // Children with the same index under different parents get the same last
  // 16 bits, so that only the parent word tells their names apart.
  logic [63:0] node_prefix [LEVELS][NODES];
  int          node_parent [LEVELS][NODES];
  int          node_children [LEVELS][NODES];
  int          node_count [LEVELS];
  int          top_count = 0;

  function automatic logic [15:0] field_of(int index);
    return 16'(index * 40503 + 11617);
  endfunction

  function automatic int new_node(int level, int parent);
    int id;
    logic [63:0] prefix;
    id = node_count[level];
    if (id >= NODES) begin
      $display("BENCH FAIL: request path, prefix tree full at level %0d", level);
      $finish;
    end
    node_count[level]++;
    if (level == 0) begin
      prefix = {field_of(top_count), 48'h0};
      top_count++;
    end else begin
      prefix = node_prefix[level-1][parent] | (64'(field_of(node_children[level-1][parent])) << (48 - 16 * level));
      node_children[level-1][parent]++;
    end
    node_prefix[level][id] = prefix;
    node_parent[level][id] = parent;
    node_children[level][id] = 0;
    return id;
  endfunction

  function automatic int ancestor(int key_node, int level);
    int id;
    id = key_node;
    for (int up = LEVELS - 1; up > level; up--) id = node_parent[up][id];
    return id;
  endfunction

  // descend from a node to a new /64 key
  function automatic int new_key_under(int level, int id);
    int node;
    node = id;
    for (int down = level + 1; down < LEVELS; down++) node = new_node(down, node);
    return node;
  endfunction

  // expansion table model
  int word_owner [TABLE_LEVELS][TABLE_WORDS];
  int word_version [TABLE_LEVELS][TABLE_WORDS];
  bit word_current [TABLE_LEVELS][TABLE_WORDS];
  bit word_reserved [TABLE_LEVELS][TABLE_WORDS];
  int node_word [TABLE_LEVELS][NODES];
  bit node_pending [TABLE_LEVELS][NODES];
  int free_pointer [TABLE_LEVELS];

  // table writes waiting for their cycle, one decided per cycle
  int write_level_queue [$];
  int write_node_queue [$];
  int write_word_queue [$];

  // table writes of the last cycles
  bit ring_write [RING];
  int ring_cycle [RING];
  int ring_level [RING];
  int ring_word [RING];
  bit ring_replaces [RING];

  // keys waiting for their lookup, and requests waiting for their cycle
  int key_node_queue [$];
  int key_levels_queue [$];
  bit flight_valid [RING];
  int flight_node [RING];
  int flight_levels [RING];
  int flight_lookup [RING];
  int flight_parent [RING][TABLE_LEVELS];
  int flight_version [RING][TABLE_LEVELS];

  // Name store model, newest first: 64 entries, and the name recorded in the
  // last cycle, which is compared before it is stored.
  int          entry_word [LEVELS][LIMIT];
  logic [15:0] entry_field [LEVELS][LIMIT];
  bit          entry_valid [LEVELS][LIMIT];
  bit          held_valid [LEVELS];
  int          held_word [LEVELS];
  logic [15:0] held_field [LEVELS];
  bit          record_valid [LEVELS];
  int          record_word [LEVELS];
  logic [15:0] record_field [LEVELS];
  int          names_recorded [LEVELS];

  // Count model: the prefixes listed in the epoch and the taken requests
  // that the insert has not decided yet
  int level_listed [LEVELS];
  int level_waiting [LEVELS];
  int level_takes [LEVELS];

  // Shadow reference of every prefix in the epoch: how often it was taken,
  // listed, given back and abandoned, and the names it was taken under
  int taken_epoch [LEVELS][NODES];
  int taken_cycle [LEVELS][NODES];
  int take_count [LEVELS][NODES];
  int found_count [LEVELS][NODES];
  int abandoned_count [LEVELS][NODES];
  int listed_epoch [LEVELS][NODES];
  int last_word [LEVELS][NODES];
  int last_version [LEVELS][NODES];
  bit named [LEVELS][NODES];
  int named_word [LEVELS][NODES];
  int named_version [LEVELS][NODES];
  int named_serial [LEVELS][NODES];
  int epoch = 0;

  // Queue model: the taken rows, oldest first, with the levels that still
  // wait. Rows may leave in any order, the levels of a row from /16 down.
  logic [63:0] queued_key [$];
  int          queued_node [$];
  int          queued_levels [$];
  bit          queued_started [$];
  int          queued_requests = 0;

  // the waiting row that the head belongs to, and a head held without a pop
  int          head_row = -1;
  bit          head_held = 1'b0;
  logic [1:0]  held_level;
  logic [63:0] held_prefix;

  // insert model: popped requests and the cycle of their decision
  int decide_level [$];
  int decide_node [$];
  int decide_cycle [$];
  int last_decision = 0;

  // expected filter outputs for the next cycle
  logic [LEVELS-1:0] expect_take = '0;
  logic [LEVELS-1:0] expect_refuse = '0;
  logic [63:0]       expect_key;
  int                expect_node;

  // drive controls
  bit checking = 1'b0;
  int pop_percent = 100;
  bit flush_next = 1'b0;
  bit random_mode = 1'b0;
  int stall_cycles = 0;
  int random_addresses = 6;

  // totals
  int event_total = 0;
  int refused_total = 0;
  int abandoned_total = 0;
  int request_total = 0;
  int repeat_total = 0;
  int take_total = 0;
  int pop_total = 0;
  int found_total = 0;
  int extra_abandoned_total = 0;
  int replaced_request_total = 0;
  int replacing_write_total = 0;
  int same_cycle_total = 0;
  int extra_total [4];
  int refused_again [4];
  int full_refusals = 0;
  int key_unknown_cycles = 0;
  int head_unknown_cycles = 0;
  int rows_ahead = 0;
  string case_name [4];

  // read the filter's count of a level
  function automatic integer filter_count(int level);
    case (level)
      0: return u_filter.g_level[0].count;
      1: return u_filter.g_level[1].count;
      2: return u_filter.g_level[2].count;
      default: return u_filter.g_level[3].count;
    endcase
  endfunction

  // observe the outputs of the cycle
  task automatic observe();
    int level;
    head_row = -1;
    if (!checking) return;

    // check for unknown outputs
    if ((^{row_valid, row_levels, refused, head_valid, waiting, ev_request_dropped}) === 1'bx)
      fail(UNKNOWN, $sformatf("row_valid %b row_levels %b refused %b head_valid %b waiting %b ev_request_dropped %b",
                              row_valid, row_levels, refused, head_valid, waiting, ev_request_dropped));
    if (row_valid === 1'b1 && (^row_key) === 1'bx)
      fail(UNKNOWN, $sformatf("row_key %h with row_valid", row_key));
    if (head_valid === 1'b1 && (^{head_level, head_prefix, head_set}) === 1'bx)
      fail(UNKNOWN, $sformatf("head level %b prefix %h sets %h with head_valid", head_level, head_prefix, head_set));
    if (row_valid !== 1'b1 && (^row_key) === 1'bx) key_unknown_cycles++;
    if (head_valid !== 1'b1 && (^{head_level, head_prefix, head_set}) === 1'bx) head_unknown_cycles++;

    // check the filter decision of the last cycle
    if (row_valid !== (expect_take != '0))
      fail(FILTER, $sformatf("row_valid %b, expected levels %b taken", row_valid, expect_take));
    else if (row_valid === 1'b1 && (row_levels !== expect_take || row_key !== expect_key))
      fail(FILTER, $sformatf("row levels %b key %h, expected levels %b key %h", row_levels, row_key, expect_take,
                             expect_key));
    if (refused !== expect_refuse)
      fail(FILTER, $sformatf("refused %b, expected %b", refused, expect_refuse));
    refused_total += level_count(refused);
    if (ev_request_dropped === 1'b1) event_total++;

    // check each level's count against the prefixes listed or waiting
    for (level = 0; level < LEVELS; level++) begin
      if (level_listed[level] + level_waiting[level] > LIMIT)
        fail(COUNT, $sformatf("level %0d: %0d listed and %0d waiting in the model", level, level_listed[level],
                              level_waiting[level]));
      if (filter_count(level) !== level_listed[level] + level_waiting[level])
        fail(COUNT, $sformatf("level %0d: count %0d, %0d listed and %0d waiting", level, filter_count(level),
                              level_listed[level], level_waiting[level]));
    end

    // Check the queue against its model. A row counts as waiting from the
    // cycle after it arrives, because lachute_list adds row_valid itself.
    if (waiting !== (queued_requests != 0))
      fail(QUEUE, $sformatf("waiting %b with %0d requests in the model", waiting, queued_requests));
    if (head_valid === 1'b1) begin
      stall_cycles = 0;
      head_row = find_row(head_level, head_prefix);
      if (queued_requests == 0)
        fail(QUEUE, $sformatf("head level %0d prefix %h with nothing taken", head_level, head_prefix));
      else if (head_row < 0)
        fail(QUEUE, $sformatf("head level %0d prefix %h is the next level of no waiting row (%0d rows wait)",
                              head_level, head_prefix, queued_key.size()));
      else if (head_set[0] !== list_hash(0, head_prefix) || head_set[1] !== list_hash(1, head_prefix))
        fail(QUEUE, $sformatf("head sets %h, expected %h", head_set,
                              {list_hash(1, head_prefix), list_hash(0, head_prefix)}));
      if (head_held && (head_level !== held_level || head_prefix !== held_prefix))
        fail(QUEUE, $sformatf("head level %0d prefix %h replaced by level %0d prefix %h without a pop", held_level,
                              held_prefix, head_level, head_prefix));
    end else begin
      if (head_held)
        fail(QUEUE, $sformatf("head level %0d prefix %h withdrawn without a pop", held_level, held_prefix));
      if (queued_requests != 0 && row_valid !== 1'b1) begin
        stall_cycles++;
        if (stall_cycles == 8) fail(QUEUE, $sformatf("%0d requests wait and none reaches the head", queued_requests));
      end else begin
        stall_cycles = 0;
      end
    end

    // queue the row of the cycle
    if (expect_take != '0) begin
      queued_key.push_back(expect_key);
      queued_node.push_back(expect_node);
      queued_levels.push_back(int'(expect_take));
      queued_started.push_back(1'b0);
      queued_requests += level_count(expect_take);
    end
  endtask

  // first level that a row still waits with, from /16 down
  function automatic int next_level(int levels);
    for (int level = 0; level < LEVELS; level++) if (levels[level]) return level;
    return -1;
  endfunction

  // Find the waiting row whose next level is the head. A row already begun
  // is preferred, then the oldest, because rows of one key or one prefix
  // can wait together and only the later levels tell them apart.
  function automatic int find_row(logic [1:0] level, logic [63:0] prefix);
    int oldest;
    oldest = -1;
    for (int index = 0; index < queued_key.size(); index++) begin
      if (next_level(queued_levels[index]) == int'(level) && (queued_key[index] & level_mask(level)) == prefix) begin
        if (queued_started[index]) return index;
        if (oldest < 0) oldest = index;
      end
    end
    return oldest;
  endfunction

  // take the head's level off its row
  task automatic pop_row(int index);
    int level;
    level = next_level(queued_levels[index]);
    if (!queued_started[index] && index != 0) rows_ahead++;
    decide_level.push_back(level);
    decide_node.push_back(ancestor(queued_node[index], level));
    queued_levels[index] = queued_levels[index] & ~(1 << level);
    queued_started[index] = 1'b1;
    queued_requests--;
    if (queued_levels[index] == 0) begin
      queued_key.delete(index);
      queued_node.delete(index);
      queued_levels.delete(index);
      queued_started.delete(index);
    end
  endtask

  // find a replacing write to a parent word since a lookup
  function automatic bit replaced_since(int lookup, int level, int word);
    int slot;
    for (int past = lookup; past < now; past++) begin
      slot = past % RING;
      if (ring_write[slot] && ring_cycle[slot] == past && ring_replaces[slot] && ring_level[slot] == level
          && ring_word[slot] == word)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit name_known(int level, int word, logic [15:0] field);
    if (held_valid[level] && held_word[level] == word && held_field[level] == field) return 1'b1;
    for (int index = 0; index < LIMIT; index++)
      if (entry_valid[level][index] && entry_word[level][index] == word && entry_field[level][index] == field)
        return 1'b1;
    return 1'b0;
  endfunction

  // Say why a prefix that its level has taken in the epoch is not known to
  // the filter now: (a) its parent word was given away in flight, (b) its
  // parent came back in another word, or (c) its name was pushed out.
  function automatic int why_unknown(int level, int id, int word, int version, bit replaced, bit same_cycle);
    if (replaced || same_cycle) return IN_FLIGHT;
    if (named[level][id] && named_word[level][id] == word && named_version[level][id] == version)
      return (names_recorded[level] - named_serial[level][id] >= LIMIT) ? PUSHED_OUT : OTHER;
    if (!named[level][id] && last_word[level][id] == word && last_version[level][id] == version) return OTHER;
    return RENAMED;
  endfunction

  // Present the request of a key and predict the filter's decision. The rule
  // model decides, and the shadow reference then says whether the decision
  // keeps the guarantee.
  task automatic present(int slot, bit write_valid, int write_level, int write_word, bit write_replaces);
    int node;
    int levels;
    int id;
    int word;
    int reason;
    bit replaced;
    bit same_cycle;
    bit known;
    bit earlier;
    int version;
    logic [15:0] field;
    logic [63:0] prefix;

    node = flight_node[slot];
    levels = flight_levels[slot];
    req_valid = LEVELS'(levels);
    req_key = node_prefix[LEVELS-1][node];
    req_parent = 'x;
    req_parent_replaced = 'x;
    expect_key = req_key;
    expect_node = node;
    request_total += level_count(LEVELS'(levels));

    for (int level = 0; level < LEVELS; level++) begin
      if (levels[level]) begin
        id = ancestor(node, level);
        prefix = node_prefix[level][id];
        field = prefix[63 - 16 * level -: 16];
        word = -1;
        version = 0;
        replaced = 1'b0;
        same_cycle = 1'b0;
        if (level > 0) begin
          word = flight_parent[slot][level-1];
          version = flight_version[slot][level-1];
          replaced = replaced_since(flight_lookup[slot], level - 1, word);
          same_cycle = write_valid && write_replaces && write_level == level - 1 && write_word == word;
          req_parent[level-1] = 9'(word);
          req_parent_replaced[level-1] = replaced;
          if (replaced) replaced_request_total++;
          if (same_cycle) same_cycle_total++;
        end
        known = name_known(level, word, field);
        earlier = taken_epoch[level][id] == epoch;

        // apply the filter rule
        if (known) begin
          repeat_total++;
          if (!earlier)
            fail(GUARANTEE, $sformatf("level %0d prefix %h dropped as a repeat but not taken in the epoch (parent word %0d)",
                                      level, prefix, word));
        end else if (level_listed[level] + level_waiting[level] == LIMIT) begin
          expect_refuse[level] = 1'b1;
          full_refusals++;
          if (earlier) begin
            reason = why_unknown(level, id, word, version, replaced, same_cycle);
            refused_again[reason]++;
            if (reason == OTHER)
              fail(GUARANTEE, $sformatf("level %0d prefix %h refused and counted though its name is known (parent word %0d)",
                                        level, prefix, word));
          end
        end else begin
          expect_take[level] = 1'b1;
          level_waiting[level]++;
          level_takes[level]++;
          take_total++;
          if (earlier) begin
            reason = why_unknown(level, id, word, version, replaced, same_cycle);
            extra_total[reason]++;
            if (reason == OTHER)
              fail(GUARANTEE, $sformatf("level %0d prefix %h taken again under the name it was recorded with (first taken at cycle %0d, parent word %0d)",
                                        level, prefix, taken_cycle[level][id], word));
          end else begin
            taken_epoch[level][id] = epoch;
            taken_cycle[level][id] = now;
            take_count[level][id] = 0;
            found_count[level][id] = 0;
            abandoned_count[level][id] = 0;
            named[level][id] = 1'b0;
          end
          take_count[level][id]++;
          last_word[level][id] = word;
          last_version[level][id] = version;

          // record the name unless the parent word changed under it
          if (!replaced && !same_cycle) begin
            record_valid[level] = 1'b1;
            record_word[level] = word;
            record_field[level] = field;
            names_recorded[level]++;
            named[level][id] = 1'b1;
            named_word[level][id] = word;
            named_version[level][id] = version;
            named_serial[level][id] = names_recorded[level];
          end
        end
      end
    end
  endtask

  // Store the names of the cycle as the filter does: a replacing write drops
  // the names under its word, and a name recorded in the last cycle shifts
  // in, pushing the oldest entry out.
  task automatic store_names(bit write_valid, int write_level, int write_word, bit write_replaces);
    bit drop;
    bit held_dropped;
    bit dropped [LIMIT];
    for (int level = 0; level < LEVELS; level++) begin
      drop = level > 0 && write_valid && write_replaces && write_level == level - 1;
      held_dropped = drop && held_word[level] == write_word;
      for (int index = 0; index < LIMIT; index++) dropped[index] = drop && entry_word[level][index] == write_word;
      if (held_valid[level]) begin
        for (int index = LIMIT - 1; index > 0; index--) begin
          entry_word[level][index] = entry_word[level][index-1];
          entry_field[level][index] = entry_field[level][index-1];
          entry_valid[level][index] = entry_valid[level][index-1] && !dropped[index-1];
        end
        entry_word[level][0] = held_word[level];
        entry_field[level][0] = held_field[level];
        entry_valid[level][0] = !held_dropped;
      end else begin
        for (int index = 0; index < LIMIT; index++)
          entry_valid[level][index] = entry_valid[level][index] && !dropped[index];
      end
      held_valid[level] = record_valid[level];
      held_word[level] = record_word[level];
      held_field[level] = record_field[level];
      record_valid[level] = 1'b0;
    end
  endtask

  // Decide the popped request due in this cycle: a prefix already listed in
  // the epoch is reported and given back, any other is listed.
  task automatic decide();
    int level;
    int id;
    found_current = 1'b0;
    found_level = 'x;
    if (decide_level.size() == 0 || decide_cycle[0] > now) return;
    level = decide_level.pop_front();
    id = decide_node.pop_front();
    void'(decide_cycle.pop_front());
    level_waiting[level]--;
    if (listed_epoch[level][id] == epoch) begin
      found_current = 1'b1;
      found_level = 2'(level);
      found_count[level][id]++;
      found_total++;
      if (found_count[level][id] >= take_count[level][id])
        fail(GIVE_BACK, $sformatf("level %0d prefix %h given back %0d times, taken %0d times", level,
                                  node_prefix[level][id], found_count[level][id], take_count[level][id]));
    end else begin
      listed_epoch[level][id] = epoch;
      level_listed[level]++;
    end
  endtask

  // look a key up in the table model as it stands before this cycle's write
  task automatic look_up(int node, int levels);
    int slot;
    int id;
    int word;
    bit enabled;
    slot = (now + LOOKUP_DISTANCE) % RING;
    flight_valid[slot] = 1'b1;
    flight_node[slot] = node;
    flight_lookup[slot] = now;
    enabled = 1'b1;
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      id = ancestor(node, level);
      word = node_word[level][id];
      flight_parent[slot][level] = word;
      flight_version[slot][level] = (word >= 0) ? word_version[level][word] : 0;
      if (word < 0) enabled = 1'b0;
      if (!enabled) levels = levels & ~(1 << (level + 1));

      // A stale parent is refreshed now and then, as its next split flag
      // would do.
      if (random_mode && word >= 0 && !word_current[level][word] && !node_pending[level][id] && draw(100) < 15) begin
        node_pending[level][id] = 1'b1;
        write_level_queue.push_back(level);
        write_node_queue.push_back(id);
        write_word_queue.push_back(word);
      end
    end
    flight_levels[slot] = levels;
  endtask

  // choose the word of a split in the random run: empty first, then stale,
  // way 0 first
  function automatic int split_word(int level, int id);
    int candidate [2];
    for (int way = 0; way < 2; way++)
      candidate[way] = way * 256 + RANDOM_BASE + (id * (3 + way) + way + level) % random_addresses;
    for (int way = 0; way < 2; way++)
      if (word_owner[level][candidate[way]] < 0) return candidate[way];
    for (int way = 0; way < 2; way++)
      if (!word_current[level][candidate[way]]) return candidate[way];
    return -1;
  endfunction

  // drive the inputs of the cycle
  task automatic drive();
    int slot;
    bit write_valid;
    int write_level;
    int write_node;
    int write_word;
    bit write_replaces;
    int owner;
    int due;

    // pop the head, never in a flush cycle
    pop = 1'b0;
    if (head_valid === 1'b1 && !flush_next && draw(100) < pop_percent) begin
      pop = 1'b1;
      pop_total++;
      if (head_row >= 0) begin
        due = now + DECIDE_DELAY + draw(DECIDE_SPREAD);
        if (due <= last_decision) due = last_decision + 1;
        last_decision = due;
        pop_row(head_row);
        decide_cycle.push_back(due);
      end
    end

    // decide the table write of the cycle
    write_valid = 1'b0;
    write_replaces = 1'b0;
    write_level = 0;
    write_node = -1;
    write_word = -1;
    while (!write_valid && write_level_queue.size() != 0) begin
      write_level = write_level_queue.pop_front();
      write_node = write_node_queue.pop_front();
      write_word = write_word_queue.pop_front();
      node_pending[write_level][write_node] = 1'b0;
      if (write_word < 0 && node_word[write_level][write_node] >= 0) write_word = node_word[write_level][write_node];
      if (write_word < 0) write_word = split_word(write_level, write_node);
      if (write_word >= 0) begin
        owner = word_owner[write_level][write_word];
        write_valid = 1'b1;
        write_replaces = owner >= 0 && owner != write_node;
      end
    end
    // Drive unknown values on every field without its valid, so that an
    // output that depends on one shows as unknown.
    table_write_valid = write_valid;
    table_write_level = write_valid ? 2'(write_level) : 2'bx;
    table_write_word = write_valid ? 9'(write_word) : 9'bx;
    table_write_replaces = write_valid ? write_replaces : 1'bx;

    // present the request due in this cycle
    slot = now % RING;
    expect_take = '0;
    expect_refuse = '0;
    if (flight_valid[slot] && flight_levels[slot] != 0 && !flush_next) begin
      present(slot, write_valid, write_level, write_word, write_replaces);
    end else begin
      if (flight_valid[slot] && flight_levels[slot] != 0) fail(QUEUE, "bench: a request is due in a flush cycle");
      req_valid = '0;
      req_key = 'x;
      req_parent = 'x;
      req_parent_replaced = 'x;
    end
    flight_valid[slot] = 1'b0;

    // report the decision of the insert
    decide();

    // look up the next key
    if (key_node_queue.size() != 0) begin
      int node;
      int levels;
      node = key_node_queue.pop_front();
      levels = key_levels_queue.pop_front();
      if (node >= 0) look_up(node, levels);
    end

    // apply the table write
    slot = now % RING;
    ring_write[slot] = write_valid;
    ring_cycle[slot] = now;
    ring_level[slot] = write_level;
    ring_word[slot] = write_word;
    ring_replaces[slot] = write_replaces;
    if (write_valid) begin
      if (write_replaces) begin
        replacing_write_total++;
        word_version[write_level][write_word]++;
        node_word[write_level][word_owner[write_level][write_word]] = -1;
      end
      word_owner[write_level][write_word] = write_node;
      word_current[write_level][write_word] = 1'b1;
      node_word[write_level][write_node] = write_word;
    end
    store_names(write_valid, write_level, write_word, write_replaces);

    // hold the head to the next cycle unless it is popped or flushed
    head_held = head_valid === 1'b1 && !pop && !flush_next;
    held_level = head_level;
    held_prefix = head_prefix;

    // flush when asked
    flush = flush_next;
    if (flush_next) begin
      flush_next = 1'b0;
      if (decide_level.size() != 0) fail(QUEUE, "bench: a flush with an insert undecided");
      forget();
    end
  endtask

  // Check the epoch's prefixes: every extra take was given back or
  // abandoned at the flush, and each prefix was listed at most once.
  task automatic account(string where);
    int extras;
    int given;
    int left;
    extras = 0;
    given = 0;
    left = 0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int id = 0; id < NODES; id++) begin
        if (taken_epoch[level][id] == epoch) begin
          extras += take_count[level][id] - 1;
          given += found_count[level][id];
          if (listed_epoch[level][id] == epoch) begin
            left += abandoned_count[level][id];
            if (take_count[level][id] != 1 + found_count[level][id] + abandoned_count[level][id])
              fail(GIVE_BACK, $sformatf("%s: level %0d prefix %h taken %0d times, listed once, given back %0d, abandoned %0d",
                                        where, level, node_prefix[level][id], take_count[level][id],
                                        found_count[level][id], abandoned_count[level][id]));
          end else begin
            left += abandoned_count[level][id] - 1;
            if (take_count[level][id] != abandoned_count[level][id] || found_count[level][id] != 0)
              fail(GIVE_BACK, $sformatf("%s: level %0d prefix %h taken %0d times, never listed, given back %0d, abandoned %0d",
                                        where, level, node_prefix[level][id], take_count[level][id],
                                        found_count[level][id], abandoned_count[level][id]));
          end
        end
      end
    end
    extra_abandoned_total += left;
    if (extras != 0) $display("  %s: %0d extra takes, %0d given back, %0d abandoned", where, extras, given, left);
  endtask

  // forget the epoch as the flush does, after the abandoned requests are
  // booked against their prefixes
  task automatic forget();
    foreach (queued_key[index]) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (((queued_levels[index] >> level) & 1) != 0) begin
          abandoned_count[level][ancestor(queued_node[index], level)]++;
          abandoned_total++;
        end
      end
    end
    queued_key.delete();
    queued_node.delete();
    queued_levels.delete();
    queued_started.delete();
    queued_requests = 0;
    while (decide_level.size() != 0) begin
      abandoned_count[decide_level[0]][decide_node[0]]++;
      void'(decide_level.pop_front());
      void'(decide_node.pop_front());
      void'(decide_cycle.pop_front());
    end
    account("at the flush");
    for (int level = 0; level < LEVELS; level++) begin
      level_listed[level] = 0;
      level_waiting[level] = 0;
      level_takes[level] = 0;
      names_recorded[level] = 0;
      held_valid[level] = 1'b0;
      record_valid[level] = 1'b0;
      for (int index = 0; index < LIMIT; index++) entry_valid[level][index] = 1'b0;
    end
    epoch++;
  endtask

  task automatic cycle();
    @(negedge clk);
    now++;
    observe();
    drive();
  endtask

  task automatic run(int cycles);
    repeat (cycles) cycle();
  endtask

  // key and write stimulus
  task automatic offer(int node, int levels);
    key_node_queue.push_back(node);
    key_levels_queue.push_back(levels);
  endtask

  task automatic gap(int cycles);
    repeat (cycles) offer(-1, 0);
  endtask

  function automatic int free_word(int level);
    int word;
    for (int tries = 0; tries < TABLE_WORDS; tries++) begin
      word = free_pointer[level];
      free_pointer[level] = (free_pointer[level] + 1) % TABLE_WORDS;
      if (word % 256 < RANDOM_BASE && word_owner[level][word] < 0 && !word_reserved[level][word]) begin
        word_reserved[level][word] = 1'b1;
        return word;
      end
    end
    $display("BENCH FAIL: request path, no free table word at level %0d", level);
    $finish;
    return -1;
  endfunction

  task automatic split(int level, int id, int word);
    node_pending[level][id] = 1'b1;
    write_level_queue.push_back(level);
    write_node_queue.push_back(id);
    write_word_queue.push_back(word);
  endtask

  task automatic place(int level, int id);
    split(level, id, free_word(level));
  endtask

  function automatic bit in_flight();
    for (int slot = 0; slot < RING; slot++) if (flight_valid[slot]) return 1'b1;
    return expect_take != '0 || expect_refuse != '0;
  endfunction

  // run until every key and write has gone, the queue is empty and the
  // insert has decided everything
  task automatic drain(string where);
    int guard;
    guard = 0;
    if (pop_percent == 0) pop_percent = 50;
    while ((key_node_queue.size() != 0 || write_level_queue.size() != 0 || in_flight() || queued_requests != 0
            || head_valid === 1'b1 || row_valid === 1'b1 || decide_level.size() != 0) && guard < 20000) begin
      cycle();
      guard++;
    end
    if (guard == 20000) fail(QUEUE, $sformatf("%s: %0d requests still wait", where, queued_requests));
  endtask

  // wait for the drop events to run out and compare them with the model
  task automatic settle(string where);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while ((quiet < 6 || in_flight() || key_node_queue.size() != 0) && guard < 70000) begin
      cycle();
      quiet = (ev_request_dropped === 1'b1) ? 0 : quiet + 1;
      guard++;
    end
    if (event_total != refused_total + abandoned_total)
      fail(EVENTS, $sformatf("%s: %0d drop events, expected %0d refused and %0d abandoned", where, event_total,
                             refused_total, abandoned_total));
    event_total = 0;
    refused_total = 0;
    abandoned_total = 0;
  endtask

  // End an epoch as lachute_list does: the keys stop, what is in flight
  // arrives, the insert takes no more requests and finishes its own, and
  // the flush comes in a cycle without a request, a row or a pop. A flush
  // that meets any of them cannot happen there, so the bench never drives
  // one, and the queue's own assertion checks the same.
  task automatic quiet_flush();
    int saved;
    saved = pop_percent;
    while (key_node_queue.size() != 0 || in_flight() || row_valid === 1'b1) cycle();
    pop_percent = 0;
    cycle();
    while (decide_level.size() != 0) cycle();
    flush_next = 1'b1;
    cycle();
    pop_percent = saved;
  endtask

  task automatic apply_reset(int cycles, int first_node, int first_levels);
    checking = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      now++;
      req_valid = '0;
      req_key = 'x;
      pop = 1'b0;
      flush = 1'b0;
      found_current = 1'b0;
      found_level = 'x;
      table_write_valid = 1'b0;
    end

    // forget the models' state as the reset does
    key_node_queue.delete();
    key_levels_queue.delete();
    write_level_queue.delete();
    write_node_queue.delete();
    write_word_queue.delete();
    for (int slot = 0; slot < RING; slot++) begin
      flight_valid[slot] = 1'b0;
      ring_write[slot] = 1'b0;
    end
    for (int level = 0; level < TABLE_LEVELS; level++)
      for (int id = 0; id < NODES; id++) node_pending[level][id] = 1'b0;
    forget();
    abandoned_total = 0;
    expect_take = '0;
    expect_refuse = '0;
    event_total = 0;
    refused_total = 0;
    stall_cycles = 0;
    head_row = -1;
    head_held = 1'b0;

    // release, with a request in the first cycle out of reset
    @(negedge clk);
    now++;
    rst_n = 1'b1;
    if (first_node >= 0) begin
      look_up(first_node, first_levels);
      flight_valid[now % RING] = flight_valid[(now + LOOKUP_DISTANCE) % RING];
      flight_node[now % RING] = flight_node[(now + LOOKUP_DISTANCE) % RING];
      flight_levels[now % RING] = flight_levels[(now + LOOKUP_DISTANCE) % RING];
      flight_lookup[now % RING] = now - LOOKUP_DISTANCE;
      for (int level = 0; level < TABLE_LEVELS; level++) begin
        flight_parent[now % RING][level] = flight_parent[(now + LOOKUP_DISTANCE) % RING][level];
        flight_version[now % RING][level] = flight_version[(now + LOOKUP_DISTANCE) % RING][level];
      end
      flight_valid[(now + LOOKUP_DISTANCE) % RING] = 1'b0;
    end
    drive();
    checking = 1'b1;
  endtask

  // chains of new prefixes at all four levels, with their parents placed
  int chain [LEVELS][64];

  task automatic build_chains();
    for (int index = 0; index < 64; index++) begin
      chain[0][index] = new_node(0, 0);
      for (int level = 1; level < LEVELS; level++) chain[level][index] = new_node(level, chain[level-1][index]);
      for (int level = 0; level < TABLE_LEVELS; level++) place(level, chain[level][index]);
    end
  endtask

  // each case counts its own errors
  int errors_before;
  task automatic begin_case(string text);
    errors_before = errors;
    $display("%s", text);
  endtask

  task automatic end_case(string text);
    $display("  %s, %0d errors", text, errors - errors_before);
  endtask

  // directed cases
  task automatic case_one_level();
    int top;
    int parent [4];
    int child [65];
    int keys [65];
    begin_case("burst: 64 new /48 prefixes in 64 cycles, then the 65th");
    top = new_node(0, 0);
    place(0, top);
    for (int index = 0; index < 4; index++) begin
      parent[index] = new_node(1, top);
      place(1, parent[index]);
    end
    for (int index = 0; index < 65; index++) begin
      child[index] = new_node(2, parent[index % 4]);
      keys[index] = new_key_under(2, child[index]);
    end
    place(2, child[64]);
    run(16);
    settle("table set-up");

    pop_percent = 50;
    for (int index = 0; index < 64; index++) offer(keys[index], 4'b0100);
    run(80);
    $display("  64 /48 requests offered, %0d taken", level_takes[2]);

    // the 65th at /48 is refused, its /64 in the same key is taken
    offer(keys[64], 4'b1100);
    run(LOOKUP_DISTANCE + 2);

    // the 64 again are repeats, never counted
    for (int index = 0; index < 64; index++) offer(keys[index], 4'b0100);
    drain("one level");
    settle("one level");
    end_case($sformatf("/48 took %0d, /64 took %0d, 1 refused and counted", level_takes[2], level_takes[3]));
  endtask

  task automatic case_four_levels();
    begin_case("burst: 64 keys new at all four levels in 64 cycles, no pops");
    quiet_flush();
    pop_percent = 0;
    for (int index = 0; index < 64; index++) offer(chain[3][index], 4'b1111);
    run(64 + LOOKUP_DISTANCE + 8);
    if (queued_requests != 256) fail(QUEUE, $sformatf("%0d requests queued, 256 expected", queued_requests));
    $display("  %0d requests wait in 64 rows", queued_requests);
    for (int burst = 0; burst < 40 && queued_requests != 0; burst++) begin
      pop_percent = (burst % 4 == 3) ? 0 : 10 + draw(91);
      run(30);
    end
    drain("four levels");
    settle("four levels");
    end_case("256 requests popped, the levels of each row from /16 down");
  endtask

  task automatic case_full_queue(int refused_key);
    begin_case("full queue: 256 keys of one level each, no pops, then a key new at all levels");
    quiet_flush();
    pop_percent = 0;
    for (int index = 0; index < 64; index++)
      for (int level = 0; level < LEVELS; level++) offer(chain[3][index], 1 << level);
    offer(refused_key, 4'b1111);
    run(256 + LOOKUP_DISTANCE + 8);
    if (queued_requests != 256) fail(QUEUE, $sformatf("%0d requests queued, 256 expected", queued_requests));
    $display("  %0d rows wait, the queue is full", queued_requests);
    pop_percent = 70;
    drain("full queue");
    settle("full queue");
    end_case("256 rows popped, 4 requests refused and counted");
  endtask

  task automatic case_recorded(int cycles);
    int fresh;
    int repeats_before;
    begin_case($sformatf("40 recorded prefixes a level asking in turn for %0d cycles, new ones once each", cycles));
    quiet_flush();
    pop_percent = 30;
    repeats_before = repeat_total;
    for (int index = 0; index < 40; index++) offer(chain[3][index], 4'b1111);
    fresh = 0;
    for (int step = 0; step < cycles; step++) begin
      if (step % 41 == 40 && fresh < 24) begin
        offer(chain[3][40 + fresh], 4'b1111);
        fresh++;
      end else begin
        offer(chain[3][step % 40], 4'b1111);
      end
      cycle();
      if (step % 250 == 249) pop_percent = draw(101);
    end
    drain("recorded prefixes");
    settle("recorded prefixes");
    end_case($sformatf("%0d taken a level, %0d repeats dropped", level_takes[0], repeat_total - repeats_before));
  endtask

  task automatic case_flush();
    begin_case("flush with requests waiting");
    quiet_flush();
    pop_percent = 0;
    for (int index = 0; index < 20; index++) offer(chain[3][index], 4'b0011);
    run(20 + LOOKUP_DISTANCE + 4);
    $display("  %0d requests wait at the flush", queued_requests);
    quiet_flush();
    run(10);
    if (head_valid !== 1'b0 || waiting !== 1'b0) fail(QUEUE, "a request is left after the flush");
    settle("flush");

    // the same prefixes are taken again
    pop_percent = 100;
    for (int index = 0; index < 20; index++) offer(chain[3][index], 4'b0011);
    drain("after the flush");
    settle("after the flush");
    end_case($sformatf("%0d taken again after the flush", level_takes[0] + level_takes[1]));
  endtask

  task automatic case_replacing_write();
    int old_parent;
    int new_parent;
    int old_word;
    int other_word;
    int children [5];
    int keys [5];
    int new_children [4];
    int new_keys [4];
    int replaced_before;
    int flight_before;
    int renamed_before;
    int same_before;
    int found_before;
    begin_case("replacing table write with children in flight");
    quiet_flush();
    pop_percent = 40;
    old_parent = chain[1][0];
    old_word = node_word[1][old_parent];
    for (int index = 0; index < 5; index++) begin
      children[index] = (index == 0) ? chain[2][0] : new_node(2, old_parent);
      keys[index] = (index == 0) ? chain[3][0] : new_key_under(2, children[index]);
    end
    new_parent = new_node(1, chain[0][1]);
    for (int index = 0; index < 4; index++) begin
      new_children[index] = new_node(2, new_parent);
      new_keys[index] = new_key_under(2, new_children[index]);
    end

    // children 0 to 3 are taken and recorded, child 4 is new
    for (int index = 0; index < 4; index++) offer(keys[index], 4'b0100);
    run(LOOKUP_DISTANCE + 8);

    // Stream the children and give their parent word to another prefix in
    // the middle, so that ten requests meet the write in flight.
    replaced_before = replaced_request_total;
    flight_before = extra_total[IN_FLIGHT];
    same_before = same_cycle_total;
    found_before = found_total;
    for (int step = 0; step < 30; step++) begin
      if (step == 8 || step == 10) offer(keys[4], 4'b0100);
      else offer(keys[step % 4], 4'b0100);
    end
    run(12);
    split(1, new_parent, old_word);
    run(40);
    $display("  parent word %0d replaced, %0d requests met the write in their own cycle, %0d carried req_parent_replaced, %0d taken again",
             old_word, same_cycle_total - same_before, replaced_request_total - replaced_before,
             extra_total[IN_FLIGHT] - flight_before);

    // the new parent's children have the old names and are new
    for (int index = 0; index < 4; index++) offer(new_keys[index], 4'b0100);
    run(LOOKUP_DISTANCE + 6);

    // the old parent comes back in another word and a known child asks
    other_word = free_word(1);
    split(1, old_parent, other_word);
    run(3);
    renamed_before = extra_total[RENAMED];
    offer(keys[0], 4'b0100);
    drain("replacing write");
    $display("  old parent split again into word %0d, its known child taken again %0d times, %0d given back in the case",
             other_word, extra_total[RENAMED] - renamed_before, found_total - found_before);
    if (extra_total[IN_FLIGHT] == flight_before || extra_total[RENAMED] == renamed_before)
      fail(GUARANTEE, "no prefix was taken again across the write");
    settle("replacing write");
    end_case("new parent's children taken");
  endtask

  // A level at 63 takes a renamed prefix again, which fills it until the
  // insert gives the copy back.
  task automatic case_give_back();
    int parents [8];
    int children [63];
    int fresh [2];
    int refusals_before;
    int found_before;
    begin_case("count at 64: a renamed /64 waits, new ones are refused until the insert gives it back");
    quiet_flush();
    pop_percent = 100;
    for (int index = 0; index < 8; index++) begin
      parents[index] = new_node(2, chain[1][index]);
      place(2, parents[index]);
    end
    for (int index = 0; index < 63; index++) children[index] = new_node(3, parents[index % 8]);
    for (int index = 0; index < 2; index++) fresh[index] = new_node(3, parents[1]);
    run(16);
    for (int index = 0; index < 63; index++) offer(children[index], 4'b1000);
    drain("63 prefixes");
    $display("  %0d /64 prefixes listed", level_listed[3]);

    // give the first parent's word away, then split the parent again
    split(2, new_node(2, chain[1][0]), node_word[2][parents[0]]);
    run(4);
    split(2, parents[0], free_word(2));
    run(4);

    // hold the renamed child in the queue, and ask for a new prefix
    refusals_before = full_refusals;
    found_before = found_total;
    pop_percent = 0;
    offer(children[0], 4'b1000);
    offer(fresh[0], 4'b1000);
    run(LOOKUP_DISTANCE + 8);
    if (full_refusals - refusals_before != 1) fail(FILTER, "the new /64 was not refused with 63 listed and 1 waiting");

    // the insert gives the copy back, and the new prefix is then taken
    pop_percent = 100;
    drain("give back");
    offer(fresh[0], 4'b1000);
    gap(4);
    offer(fresh[1], 4'b1000);
    drain("after the give back");
    if (found_total - found_before != 1 || full_refusals - refusals_before != 2)
      fail(GIVE_BACK, $sformatf("%0d given back and %0d refused, 1 and 2 expected", found_total - found_before,
                                full_refusals - refusals_before));
    settle("give back");
    end_case($sformatf("%0d listed, 1 given back, %0d refused", level_listed[3], full_refusals - refusals_before));
  endtask

  // Parents that lose their word and come back in another one rename their
  // children, so a level records more than 64 names and the oldest, of a
  // parent that kept its word, are pushed out.
  task automatic case_pushed_out();
    int keeper;
    int kept [10];
    int kept_keys [10];
    int movers [4];
    int moved_keys [4][12];
    int pushed_before;
    int renamed_before;
    begin_case("more than 64 names at /48: renamed children push the oldest names out");
    quiet_flush();
    pop_percent = 100;
    keeper = new_node(1, chain[0][0]);
    place(1, keeper);
    for (int index = 0; index < 10; index++) begin
      kept[index] = new_node(2, keeper);
      kept_keys[index] = new_key_under(2, kept[index]);
    end
    for (int mover = 0; mover < 4; mover++) begin
      movers[mover] = new_node(1, chain[0][1 + mover]);
      place(1, movers[mover]);
      for (int index = 0; index < 12; index++) moved_keys[mover][index] = new_key_under(1, movers[mover]);
    end
    run(16);
    for (int index = 0; index < 10; index++) offer(kept_keys[index], 4'b0100);
    for (int mover = 0; mover < 4; mover++)
      for (int index = 0; index < 12; index++) offer(moved_keys[mover][index], 4'b0100);
    drain("58 prefixes");

    // The filter never sees whether a word was stale, so each parent's word
    // is given away directly.
    renamed_before = extra_total[RENAMED];
    for (int mover = 0; mover < 4; mover++) begin
      split(1, new_node(1, chain[0][1 + mover]), node_word[1][movers[mover]]);
      run(4);
      split(1, movers[mover], free_word(1));
      run(4);
      for (int index = 0; index < 12; index++) begin
        offer(moved_keys[mover][index], 4'b0100);
        gap(20);
      end
      drain("renamed children");
    end
    $display("  %0d names recorded at /48, %0d children renamed and given back", names_recorded[2],
             extra_total[RENAMED] - renamed_before);

    // the keeper's children ask again
    pushed_before = extra_total[PUSHED_OUT];
    for (int index = 0; index < 10; index++) begin
      offer(kept_keys[index], 4'b0100);
      gap(6);
    end
    drain("pushed out");
    if (extra_total[PUSHED_OUT] - pushed_before != 10)
      fail(GUARANTEE, $sformatf("%0d of 10 pushed-out names taken again", extra_total[PUSHED_OUT] - pushed_before));
    settle("pushed out");
    end_case($sformatf("%0d prefixes with pushed-out names taken again and given back",
                       extra_total[PUSHED_OUT] - pushed_before));
  endtask

  // random run
  int random_keys [$];

  task automatic build_random_tree();
    int top;
    int middle;
    int lower;
    for (int index = 0; index < 8; index++) begin
      top = new_node(0, 0);
      for (int second = 0; second < 3; second++) begin
        middle = new_node(1, top);
        for (int third = 0; third < 3; third++) begin
          lower = new_node(2, middle);
          for (int fourth = 0; fourth < 2; fourth++) random_keys.push_back(new_node(3, lower));
        end
      end
    end
  endtask

  // start an epoch as the pause leaves the tables: words not written in the
  // epoch are emptied, the others become stale
  task automatic age_tables();
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      for (int word = 0; word < TABLE_WORDS; word++) begin
        if (word % 256 >= RANDOM_BASE && word_owner[level][word] >= 0) begin
          if (!word_current[level][word]) begin
            node_word[level][word_owner[level][word]] = -1;
            word_owner[level][word] = -1;
          end
          word_current[level][word] = 1'b0;
        end
      end
    end
  endtask

  task automatic case_random(int epochs);
    int hot [16];
    int node;
    int levels;
    int length;
    int id;
    int level;
    int extras_before;
    begin_case($sformatf("random run: %0d epochs", epochs));
    build_random_tree();
    random_mode = 1'b1;
    extras_before = extra_total[IN_FLIGHT] + extra_total[RENAMED] + extra_total[PUSHED_OUT];
    for (int round = 0; round < epochs; round++) begin
      quiet_flush();
      age_tables();

      // Crowd the tables in every other epoch, so that splits replace
      // parents, and leave room in the others, so that levels reach 64.
      random_addresses = (round % 2 == 0) ? 6 : 48;
      for (int index = 0; index < 16; index++) hot[index] = random_keys[draw(random_keys.size())];
      length = 1500 + draw(1500);
      for (int step = 0; step < length; step++) begin
        if (step % 200 == 0) pop_percent = (draw(5) == 0) ? 0 : 5 + draw(96);

        // one key a cycle at most, most of them from a few heavy flows
        if (draw(100) < 85) begin
          node = (draw(100) < 70) ? hot[draw(16)] : random_keys[draw(random_keys.size())];
          levels = draw(16);
          offer(node, levels);
        end else begin
          gap(1);
        end

        // split the first missing prefix of a key, top down
        if (draw(100) < 4) begin
          node = random_keys[draw(random_keys.size())];
          for (level = 0; level < TABLE_LEVELS; level++) begin
            id = ancestor(node, level);
            if (node_word[level][id] < 0) break;
          end
          if (level < TABLE_LEVELS && !node_pending[level][id]) split(level, id, -1);
        end
        cycle();
      end

      // end of epoch: keys stop, some requests are served, the rest abandoned
      while (key_node_queue.size() != 0 || in_flight()) cycle();
      run(draw(200));
      $display("  epoch %0d: %0d cycles, listed or waiting %0d %0d %0d %0d, %0d wait at the flush", round, length,
               level_listed[0] + level_waiting[0], level_listed[1] + level_waiting[1],
               level_listed[2] + level_waiting[2], level_listed[3] + level_waiting[3], queued_requests);
    end
    random_mode = 1'b0;
    quiet_flush();
    settle("random run");
    end_case($sformatf("%0d requests, %0d taken, %0d repeats, %0d replacing writes, %0d requests with req_parent_replaced, %0d taken again",
                       request_total, take_total, repeat_total, replacing_write_total, replaced_request_total,
                       extra_total[IN_FLIGHT] + extra_total[RENAMED] + extra_total[PUSHED_OUT] - extras_before));
  endtask

  task automatic case_reset();
    begin_case("reset in mid-traffic, a request in the first cycle after it");
    quiet_flush();
    pop_percent = 0;
    for (int index = 0; index < 10; index++) offer(chain[3][index], 4'b1111);
    run(10 + LOOKUP_DISTANCE + 4);
    for (int index = 10; index < 16; index++) offer(chain[3][index], 4'b1111);
    pop_percent = 100;
    run(4);
    $display("  %0d requests wait, %0d undecided, %0d keys in flight at the reset", queued_requests,
             decide_level.size(), 6);
    apply_reset(3, chain[3][0], 4'b0011);
    run(4);
    drain("after the reset");
    settle("after the reset");
    end_case($sformatf("%0d requests taken after the reset", level_takes[0] + level_takes[1]));
  endtask

  int seed;
  int refused_chain_key;

  initial begin
    kind_name[FILTER] = "filter";
    kind_name[GUARANTEE] = "guarantee";
    kind_name[QUEUE] = "queue";
    kind_name[EVENTS] = "events";
    kind_name[UNKNOWN] = "unknown";
    kind_name[COUNT] = "count";
    kind_name[GIVE_BACK] = "give-back";
    case_name[IN_FLIGHT] = "parent word given away in flight";
    case_name[RENAMED] = "parent split again into another word";
    case_name[PUSHED_OUT] = "name pushed out of the store";
    case_name[OTHER] = "other";
    for (int kind = 0; kind < KINDS; kind++) error_count[kind] = 0;
    for (int reason = 0; reason < 4; reason++) begin
      extra_total[reason] = 0;
      refused_again[reason] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("errors=%d", shown));
    random_state = random_state ^ 64'(seed);
    for (int warm = 0; warm < 8; warm++) void'(draw(2));
    $display("request path bench, seed %0d", seed);

    // clear the models
    for (int level = 0; level < LEVELS; level++) begin
      node_count[level] = 0;
      level_listed[level] = 0;
      level_waiting[level] = 0;
      level_takes[level] = 0;
      names_recorded[level] = 0;
      held_valid[level] = 1'b0;
      record_valid[level] = 1'b0;
      for (int id = 0; id < NODES; id++) begin
        taken_epoch[level][id] = -1;
        listed_epoch[level][id] = -1;
        node_children[level][id] = 0;
      end
      for (int index = 0; index < LIMIT; index++) begin
        entry_valid[level][index] = 1'b0;
        entry_word[level][index] = -1;
      end
    end
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      free_pointer[level] = 0;
      for (int word = 0; word < TABLE_WORDS; word++) begin
        word_owner[level][word] = -1;
        word_version[level][word] = 0;
        word_current[level][word] = 1'b0;
        word_reserved[level][word] = 1'b0;
      end
      for (int id = 0; id < NODES; id++) begin
        node_word[level][id] = -1;
        node_pending[level][id] = 1'b0;
      end
    end
    for (int slot = 0; slot < RING; slot++) begin
      flight_valid[slot] = 1'b0;
      ring_write[slot] = 1'b0;
    end

    // reset, then check the idle outputs
    apply_reset(4, -1, 0);
    run(3);
    if (head_valid !== 1'b0 || waiting !== 1'b0 || ev_request_dropped !== 1'b0 || row_valid !== 1'b0
        || refused !== '0)
      fail(UNKNOWN, $sformatf("after reset: head_valid %b waiting %b ev_request_dropped %b row_valid %b refused %b",
                              head_valid, waiting, ev_request_dropped, row_valid, refused));
    $display("reset: outputs known and idle");

    // place the parents of the directed keys
    build_chains();
    refused_chain_key = new_key_under(0, new_node(0, 0));
    for (int level = 0; level < TABLE_LEVELS; level++) place(level, ancestor(refused_chain_key, level));
    run(200);
    settle("table set-up");

    case_one_level();
    case_four_levels();
    case_full_queue(refused_chain_key);
    case_recorded(1000);
    case_flush();
    case_replacing_write();
    case_give_back();
    case_pushed_out();
    case_random(8);
    case_reset();

    $display("totals: %0d requests, %0d taken, %0d repeats, %0d refused at 64, %0d popped", request_total, take_total,
             repeat_total, full_refusals, pop_total);
    for (int reason = 0; reason < 4; reason++)
      $display("taken again, %s: %0d; refused at 64 though taken: %0d", case_name[reason], extra_total[reason],
               refused_again[reason]);
    $display("given back by the insert: %0d; extra takes abandoned at a flush or reset: %0d", found_total,
             extra_abandoned_total);
    $display("data outputs unknown while not valid: row_key in %0d cycles, head in %0d cycles", key_unknown_cycles,
             head_unknown_cycles);
    $display("rows served ahead of an older waiting row: %0d", rows_ahead);
    if (extra_total[IN_FLIGHT] == 0 || extra_total[RENAMED] == 0 || extra_total[PUSHED_OUT] == 0)
      fail(GUARANTEE, "a case of taking a prefix again was not reached");
    if (errors == 0) begin
      $display("BENCH PASS: request path");
    end else begin
      $display("BENCH FAIL: request path, %0d errors (filter %0d, count %0d, guarantee %0d, give-back %0d, queue %0d, events %0d, unknown %0d)",
               errors, error_count[FILTER], error_count[COUNT], error_count[GUARANTEE], error_count[GIVE_BACK],
               error_count[QUEUE], error_count[EVENTS], error_count[UNKNOWN]);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20_000_000;
    $display("BENCH FAIL: request path, watchdog expired");
    $finish;
  end

endmodule
