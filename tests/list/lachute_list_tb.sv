// Candidate list testbench

`timescale 1ns/1ps
module lachute_list_tb;
  import lachute_pkg::*;
  import lachute_hash_pkg::*;

  localparam int QUERY_LATENCY = 8;  // result 9 cycles after the query, as the key path
  localparam logic [30:0] THRESHOLD = 31'd1000;
  localparam logic [30:0] MAX = 31'h7fffffff;
  localparam int REQUEST_LIMIT = 64;
  localparam int PAUSE_LIMIT = 2048;

  // An insert that reaches the front register as the drain closes still
  // finishes, and so does the one in progress, each in at most 11 cycles.
  localparam int DRAIN_FINISH = 22;

  typedef struct packed {
    logic [63:0] prefix;
    logic        epoch;
    logic        pending;
    logic [30:0] estimate;
    logic [30:0] sum;
  } word_t;

  logic clk = 0;
  always #0.5 clk = ~clk;
  logic rst_n = 0;
  logic [3:0] req_valid = 0;
  logic [63:0] req_key = '0;
  logic [2:0][8:0] req_parent = '0;
  logic [2:0] req_parent_replaced = '0;
  logic table_write_valid = 0; logic [1:0] table_write_level = 0; logic [8:0] table_write_word = 0;
  logic table_write_replaces = 0;
  logic query_valid; logic [1:0] query_level; logic [63:0] query_prefix;
  logic query_result_valid = 0; logic [30:0] query_result_value = 0;
  logic epoch_bit = 0; logic [31:0] epoch_number = 0;
  logic merge_start = 0; logic [3:0] pass_done; logic merge_done, merge_active;
  logic list_clear_start = 0; logic list_clear_done;
  logic [30:0] active_report_threshold = THRESHOLD;
  logic report_valid; logic report_ready = 1; logic [98:0] report_data;
  logic ev_report, ev_saturated, ev_list_loss, ev_request_dropped, ev_report_dropped;

  lachute_list dut (.*, .scan_en(1'b0));

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL: candidate list, too many errors");
      $finish;
    end
  endtask

  // event counters
  int loss_events = 0, request_drops = 0, report_drops = 0, report_events = 0, saturated_events = 0;
  always @(posedge clk) begin
    if (ev_list_loss) loss_events++;
    if (ev_request_dropped) request_drops++;
    if (ev_report_dropped) report_drops++;
    if (ev_report) report_events++;
    if (ev_saturated) saturated_events++;
  end

  // fake slice: estimates at a fixed latency
  logic [30:0] estimate_table [logic [65:0]];
  function automatic logic [30:0] estimate_of(logic [1:0] level, logic [63:0] prefix);
    logic [65:0] key = {level, prefix};
    if (estimate_table.exists(key)) return estimate_table[key];
    return 31'd1;
  endfunction

  logic [30:0] pipe_value [QUERY_LATENCY];
  logic        pipe_valid [QUERY_LATENCY];
  int queries_seen [4];
  always @(posedge clk) begin
    pipe_valid[0] <= query_valid;
    pipe_value[0] <= estimate_of(query_level, query_prefix);
    if (query_valid) begin
      queries_seen[query_level]++;
      if (!merge_active) fail("query outside merge_active");
      if (query_prefix != (query_prefix & mask(query_level))) fail("query prefix not masked");
    end
    for (int i = 1; i < QUERY_LATENCY; i++) begin
      pipe_valid[i] <= pipe_valid[i-1];
      pipe_value[i] <= pipe_value[i-1];
    end
    query_result_valid <= pipe_valid[QUERY_LATENCY-1];
    query_result_value <= pipe_value[QUERY_LATENCY-1];
  end

  function automatic logic [63:0] mask(logic [1:0] level);
    return ~(64'hffffffffffffffff >> (16 * (int'(level) + 1)));
  endfunction

  // report collector with random ready
  int ready_percent = 100;
  logic [98:0] received [$];
  always @(posedge clk) begin
    if (report_valid && report_ready) received.push_back(report_data);
  end
  always @(negedge clk) begin
    report_ready <= ($urandom_range(99) < ready_percent);
  end
  // check that a record holds while ready is low
  logic held_valid = 0; logic [98:0] held_data;
  always @(posedge clk) begin
    if (held_valid && !(report_valid && report_data == held_data)) fail("report changed while ready low");
    held_valid <= report_valid && !report_ready;
    held_data <= report_data;
  end

  always @(posedge clk) begin
    if ($test$plusargs("events")) begin
      if (merge_start) $display("    cycle %0d merge_start", cycle);
      if (dut.u_engine.merge_begin) $display("    cycle %0d merge begins", cycle);
      for (int l = 0; l < 4; l++) if (dut.u_engine.merge_pass_end[l]) $display("    cycle %0d pass end %0d", cycle, l);
      for (int l = 0; l < 4; l++) if (pass_done[l]) $display("    cycle %0d pass done %0d", cycle, l);
      if (merge_done) $display("    cycle %0d merge done", cycle);
    end
  end

  // how often the update forwarding is needed
  int forward_youngest = 0, forward_newest = 0, forward_older = 0, forward_oldest = 0;
  always @(posedge clk) begin
    if (dut.u_engine.u_merge.search_done && dut.u_engine.u_merge.search_found) begin
      if (dut.u_engine.u_merge.add_valid && dut.u_engine.u_merge.add_target == dut.u_engine.u_merge.search_target) begin
        forward_youngest++;
        if ($test$plusargs("forward"))
          $display("    youngest: cycle %0d target %h level %0d base %0d add value %0d search sum %0d value %0d",
                   cycle, dut.u_engine.u_merge.search_target, dut.u_engine.u_merge.level, dut.u_engine.u_merge.add_base,
                   dut.u_engine.u_merge.add_value, dut.u_engine.u_merge.search_sum, dut.u_engine.u_merge.search_value);
      end
      else if (dut.u_engine.u_merge.update_valid && dut.u_engine.u_merge.update_target == dut.u_engine.u_merge.search_target)
        forward_newest++;
      else if (dut.u_engine.u_merge.history_valid[0] && dut.u_engine.u_merge.history_target[0] == dut.u_engine.u_merge.search_target)
        forward_older++;
      else if (dut.u_engine.u_merge.history_valid[1] && dut.u_engine.u_merge.history_target[1] == dut.u_engine.u_merge.search_target)
        forward_oldest++;
    end
  end

  // merge activity profile
  int profile [8];
  always @(posedge clk) if (dut.u_engine.u_merge.active) begin
    if (dut.u_engine.u_merge.grant_update) profile[0]++;
    else if (dut.u_engine.u_merge.grant_writeback) profile[1]++;
    else if (dut.u_engine.u_merge.grant_scan) profile[2]++;
    else if (dut.u_engine.u_merge.issue_grant) profile[3]++;
    else profile[4]++;
  end
  task automatic show_profile();
    $display("  merge cycles: update %0d, write-back %0d, scan %0d, ancestor read %0d, idle %0d",
             profile[0], profile[1], profile[2], profile[3], profile[4]);
    $display("  same ancestor as the candidate in the adder %0d, as the last update %0d, the one before %0d, the one before that %0d",
             forward_youngest, forward_newest, forward_older, forward_oldest);
    forward_oldest = 0;
    forward_youngest = 0;
    forward_newest = 0;
    forward_older = 0;
    for (int i = 0; i < 8; i++) profile[i] = 0;
  endtask

  // backdoor list access
  function automatic word_t ram_word(int way, int address);
    if (way == 0) return dut.g_way[0].u_ram.u_ram.memory[address];
    return dut.g_way[1].u_ram.u_ram.memory[address];
  endfunction
  task automatic ram_put(int way, int address, word_t w);
    if (way == 0) dut.g_way[0].u_ram.u_ram.memory[address] = w;
    else dut.g_way[1].u_ram.u_ram.memory[address] = w;
  endtask
  function automatic word_t stash_entry(int level, int index);
    return dut.u_engine.stash_word[level][index];
  endfunction

  // Give each parent prefix a table word of its own for the epoch, so that
  // a name in the request filter always means one prefix.
  int parent_word [3][logic [63:0]];
  int words_used [3];
  function automatic logic [8:0] word_of(int level, logic [63:0] parent);
    if (!parent_word[level].exists(parent)) begin
      if (words_used[level] == 512) begin
        $display("ERROR at cycle %0d: more than 512 parent prefixes at level %0d in one epoch", cycle, level);
        errors++;
      end
      parent_word[level][parent] = words_used[level];
      words_used[level]++;
    end
    return 9'(parent_word[level][parent]);
  endfunction

  // give a parent another table word, as a split after it lost its own does
  task automatic move_parent(int level, logic [63:0] parent);
    parent_word[level][parent] = words_used[level];
    words_used[level]++;
  endtask

  // Model the request path cycle by cycle: the names that each level has
  // recorded in the epoch, the prefixes listed or waiting, and the rows of
  // taken requests that wait for the insert engine. Rows may be popped in
  // any order, the levels of a row from /16 down. A name is the prefix at
  // /16 and the parent's table word with the last 16 bits below it.
  bit names [4][logic [63:0]];
  int taken_count [4];
  int found_events [4];
  logic [63:0] expected_key [$];
  logic [3:0]  expected_levels [$];
  bit          expected_started [$];
  int expected_request_drops = 0;
  int flushed_waiting = 0;
  int rows_ahead = 0;

  function automatic int expected_requests();
    int total = 0;
    foreach (expected_levels[i]) total += $countones(expected_levels[i]);
    return total;
  endfunction

  // first level that a row still waits with, from /16 down
  function automatic int next_level(logic [3:0] levels);
    for (int l = 0; l < 4; l++) if (levels[l]) return l;
    return -1;
  endfunction

  // Find the waiting row whose next level was popped. A row already begun is
  // preferred, then the oldest, because rows of one prefix can wait together
  // and only their later levels tell them apart.
  function automatic int find_row(logic [1:0] level, logic [63:0] prefix);
    int oldest = -1;
    foreach (expected_key[i]) begin
      if (next_level(expected_levels[i]) == int'(level) && (expected_key[i] & mask(level)) == prefix) begin
        if (expected_started[i]) return i;
        if (oldest < 0) oldest = i;
      end
    end
    return oldest;
  endfunction

  // follow every request that the insert engine takes
  int pops = 0;
  logic [1:0]  popped_level [$];
  logic [63:0] popped_prefix [$];
  always @(posedge clk) begin
    logic [63:0] p;
    logic [3:0] row_levels;
    int row;
    if (dut.request_pop) begin
      pops++;
      popped_level.push_back(dut.request_level);
      popped_prefix.push_back(dut.request_prefix);
      row = find_row(dut.request_level, dut.request_prefix);
      if (expected_key.size() == 0)
        fail($sformatf("level %0d request %016x taken, none waits in the model", dut.request_level, dut.request_prefix));
      else if (row < 0)
        fail($sformatf("level %0d request %016x taken, the next level of no waiting row (%0d rows wait)",
                       dut.request_level, dut.request_prefix, expected_key.size()));
      else begin
        if (dut.request_set != {list_hash(1, dut.request_prefix), list_hash(0, dut.request_prefix)})
          fail($sformatf("level %0d request %016x taken with sets %03x, expected %03x", dut.request_level,
                         dut.request_prefix, dut.request_set,
                         {list_hash(1, dut.request_prefix), list_hash(0, dut.request_prefix)}));
        if (!expected_started[row] && row != 0) rows_ahead++;
        expected_levels[row][dut.request_level] = 1'b0;
        expected_started[row] = 1'b1;
        if (expected_levels[row] == '0) begin
          expected_key.delete(row);
          expected_levels.delete(row);
          expected_started.delete(row);
        end
      end
    end
    row_levels = '0;
    if (rst_n) for (int l = 0; l < 4; l++) if (req_valid[l]) begin
      logic [63:0] name;
      p = req_key & mask(l[1:0]);
      name = (l == 0) ? p : {39'h0, req_parent[l-1], req_key[63 - 16 * l -: 16]};
      if (names[l].exists(name)) continue;
      if (taken_count[l] == REQUEST_LIMIT) begin
        expected_request_drops++;
      end else begin
        names[l][name] = 1;
        taken_count[l]++;
        row_levels[l] = 1'b1;
      end
    end
    if (row_levels != '0) begin
      expected_key.push_back(req_key);
      expected_levels.push_back(row_levels);
      expected_started.push_back(1'b0);
    end

    // A prefix that the insert finds current no longer counts. The model
    // follows the engine's report here, and the reports are held to the
    // list model's inserts.
    if (rst_n && dut.found_current) begin
      taken_count[dut.found_level]--;
      found_events[dut.found_level]++;
    end
    if (dut.u_engine.merge_begin || list_clear_start) begin
      flushed_waiting = expected_requests();
      expected_request_drops += flushed_waiting;
      expected_key.delete();
      expected_levels.delete();
      expected_started.delete();
      for (int l = 0; l < 4; l++) begin
        names[l].delete();
        taken_count[l] = 0;
      end
      for (int l = 0; l < 3; l++) begin
        parent_word[l].delete();
        words_used[l] = 0;
      end
    end
  end

  // reference model of the list
  word_t model_way [2][256];
  word_t model_stash [4][4];
  int model_loss = 0;
  int model_moves = 0, model_stashed = 0;
  int model_found [4];

  task automatic model_from_dut();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) model_way[w][a] = ram_word(w, a);
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++) model_stash[l][i] = stash_entry(l, i);
    popped_level.delete();
    popped_prefix.delete();
  endtask

  // A pending word may already have been sent and written empty, which the
  // compare accepts when sent_ok is set.
  task automatic compare_with_dut(string where, bit sent_ok = 0);
    int bad = 0;
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) begin
      word_t d = ram_word(w, a), m = model_way[w][a];
      if (!(d === m || (sent_ok && m.pending && d == '0))) begin
        if (bad < 5) $display("  way %0d addr %02x dut %032x model %032x", w, a, d, m);
        bad++;
      end
    end
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++) begin
      word_t d = stash_entry(l, i), m = model_stash[l][i];
      if (!(d === m || (sent_ok && m.pending && d == '0))) begin
        if (bad < 5) $display("  stash %0d.%0d dut %032x model %032x", l, i, d, m);
        bad++;
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d list words differ from the model", where, bad));
    // every word sits in its own set of its way
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) begin
      word_t d = ram_word(w, a);
      if (d.estimate != 0 && (list_hash(w, d.prefix) != a % 64 || d.prefix != (d.prefix & mask(2'(a / 64)))))
        fail($sformatf("%s: way %0d addr %02x holds %016x, which belongs in set %0d", where, w, a, d.prefix, list_hash(w, d.prefix)));
    end
  endtask

  function automatic bit is_free(word_t w, logic e);
    return !w.pending && (w.estimate == 0 || w.epoch != e);
  endfunction
  function automatic bit is_live(word_t w);
    return w.estimate != 0 && !w.pending;
  endfunction

  // The estimate field that an insert writes. The threshold in force is
  // never 0, because the epoch control loads 1 for a register value of 0.
  function automatic logic [30:0] insert_estimate();
    return active_report_threshold;
  endfunction

  task automatic model_stash_place(int level, word_t x, bit [3:0] free_at_lookup);
    for (int i = 0; i < 4; i++) if (free_at_lookup[i]) begin
      model_stash[level][i] = x;
      model_stashed++;
      return;
    end
    model_loss++;
  endtask

  task automatic model_insert(int level, logic [63:0] p, logic [30:0] x, logic e);
    word_t fresh = '{prefix: p, epoch: e, pending: 0, estimate: x, sum: 0};
    int address0 = {level[1:0], list_hash(0, p)};
    int address1 = {level[1:0], list_hash(1, p)};
    word_t word0 = model_way[0][address0], word1 = model_way[1][address1];
    bit [3:0] stash_open; int stash_match = -1;
    word_t h; int target_way;
    for (int i = 3; i >= 0; i--) begin
      stash_open[i] = is_free(model_stash[level][i], e);
      if (is_live(model_stash[level][i]) && model_stash[level][i].prefix == p) stash_match = i;
    end
    if (is_live(word0) && word0.prefix == p) begin
      if (word0.epoch != e) model_way[0][address0] = fresh;
      else model_found[level]++;
      return;
    end
    if (is_live(word1) && word1.prefix == p) begin
      if (word1.epoch != e) model_way[1][address1] = fresh;
      else model_found[level]++;
      return;
    end
    if (stash_match >= 0) begin
      if (model_stash[level][stash_match].epoch != e) model_stash[level][stash_match] = fresh;
      else model_found[level]++;
      return;
    end
    if (is_free(word0, e)) begin model_way[0][address0] = fresh; return; end
    if (is_free(word1, e)) begin model_way[1][address1] = fresh; return; end
    if (!word0.pending) begin model_way[0][address0] = fresh; h = word0; target_way = 1; end
    else if (!word1.pending) begin model_way[1][address1] = fresh; h = word1; target_way = 0; end
    else begin model_stash_place(level, fresh, stash_open); return; end
    for (int moves = 0; moves < 4; moves++) begin
      int target_address = {level[1:0], list_hash(target_way, h.prefix)};
      word_t t = model_way[target_way][target_address];
      model_moves++;
      if (is_free(t, e)) begin model_way[target_way][target_address] = h; return; end
      if (t.pending) begin model_stash_place(level, h, stash_open); return; end
      model_way[target_way][target_address] = h;
      if (moves == 3) begin model_stash_place(level, t, stash_open); return; end
      h = t;
      target_way = 1 - target_way;
    end
  endtask

  // merge model; returns the expected data records
  task automatic model_merge(logic e, logic [30:0] thr, bit drop, ref logic [98:0] expected[$], ref int dropped);
    for (int level = 3; level >= 0; level--) begin
      for (int item = 0; item < 64 + 4; item++) begin
        word_t w; int way; int address; int si;
        for (int slot = 0; slot < 2; slot++) begin
          if (item < 64) begin
            if (slot == 1 && item >= 64) continue;
            way = slot; address = level * 64 + item; w = model_way[way][address];
          end else begin
            if (slot == 1) continue;
            si = item - 64; w = model_stash[level][si];
          end
          if (w.estimate == 0 || w.pending) continue;
          if (w.epoch != e) begin
            w = '0;
          end else begin
            logic [30:0] E = estimate_of(level[1:0], w.prefix);
            logic [30:0] C = (E > w.sum) ? E - w.sum : 0;
            bit reported = (C >= thr) || (E == MAX);
            logic [30:0] v = reported ? E : w.sum;
            if (reported && !drop) begin
              logic [30:0] count = (C == 0) ? 1 : C;
              expected.push_back({w.prefix, level[1:0], E == MAX, 1'b0, count});
              w.pending = 1; w.estimate = count; w.sum = E;
            end else begin
              if (reported) dropped++;
              w.estimate = E; w.sum = v;
            end
            // nearest listed ancestor
            for (int k = level - 1; k >= 0; k--) begin
              logic [63:0] ancestor_prefix = w.prefix & mask(k[1:0]);
              int found = 0;
              for (int ancestor_way = 0; ancestor_way < 2 && !found; ancestor_way++) begin
                int ancestor_address = {k[1:0], list_hash(ancestor_way, ancestor_prefix)};
                word_t t = model_way[ancestor_way][ancestor_address];
                if (is_live(t) && t.epoch == e && t.prefix == ancestor_prefix) begin
                  logic [31:0] s = t.sum + v;
                  t.sum = s[31] ? MAX : s[30:0];
                  model_way[ancestor_way][ancestor_address] = t;
                  found = 1;
                end
              end
              for (int i = 0; i < 4 && !found; i++) begin
                word_t t = model_stash[k][i];
                if (is_live(t) && t.epoch == e && t.prefix == ancestor_prefix) begin
                  logic [31:0] s = t.sum + v;
                  t.sum = s[31] ? MAX : s[30:0];
                  model_stash[k][i] = t;
                  found = 1;
                end
              end
              if (found) break;
            end
          end
          if (item < 64) model_way[way][address] = w; else model_stash[level][si] = w;
        end
      end
    end
  endtask

  // drivers
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  // offer the requests of one key, with the table words of its parents
  task automatic request_key(logic [3:0] valid, logic [63:0] key);
    req_key = key;
    for (int l = 1; l < 4; l++) req_parent[l-1] = valid[l] ? word_of(l - 1, key & mask(2'(l - 1))) : 9'd0;
    req_valid = valid;
    tick();
    req_valid = 0;
  endtask

  task automatic request(int level, logic [63:0] p);
    request_key(4'b1 << level, p & mask(level[1:0]));
  endtask

  // insert into the list model what the engine has taken, in the same order
  task automatic follow_inserts();
    foreach (popped_level[i]) model_insert(popped_level[i], popped_prefix[i], insert_estimate(), epoch_bit);
    popped_level.delete();
    popped_prefix.delete();
  endtask

  task automatic wait_idle();
    int guard = 0;
    do begin
      tick();
      guard++;
    end while ((dut.requests_waiting || !dut.u_engine.insert_idle) && guard < 10000);
    tick(2);
  endtask

  // Drops leave a backlog one a cycle, so wait until the events have
  // stopped before the count is checked.
  task automatic check_request_drops(string where);
    int guard = 0;
    int quiet = 0;
    while (quiet < 8 && guard < 70000) begin
      tick();
      quiet = ev_request_dropped ? 0 : quiet + 1;
      guard++;
    end
    if (request_drops != expected_request_drops)
      fail($sformatf("%s: %0d request drops counted, %0d expected", where, request_drops, expected_request_drops));
  endtask

  int pause_cycles, merge_cycles, pass0_cycles;
  int drain_cycles;
  int waiting_at_start;
  int level_cycles [4];
  logic [98:0] merge_expected [$];
  int merge_dropped;

  // keys of the last cycles before merge_start, one a cycle
  logic [3:0]  late_valid [$];
  logic [63:0] late_key [$];

  // End an epoch as the epoch sequencer does: 14 cycles of key drain, the
  // drain of the request queue, the merge and the sweep of the /16 slice
  // after its pass. The list model follows the inserts of the drain, and the
  // merge model starts from the list as the merge begins.
  int worst_pause = 0;
  int worst_drain = 0;
  task automatic end_epoch(bit expect_drop);
    int start_cycle, done_cycle = -1, pass0_cycle = -1, merge_begin_cycle = -1;
    int last_pass = 0;
    merge_expected.delete();
    merge_dropped = 0;
    if (late_valid.size() != 0 && ready_percent != 0) fail("late requests need report_ready low");
    if (late_valid.size() < 14) tick(14 - late_valid.size());
    foreach (late_valid[i]) request_key(late_valid[i], late_key[i]);
    late_valid.delete();
    late_key.delete();
    merge_start = 1;
    start_cycle = cycle;
    waiting_at_start = expected_requests();
    if (dut.drop_reports != expect_drop) fail($sformatf("drop decision %0d, expected %0d", dut.drop_reports, expect_drop));
    tick();
    merge_start = 0;
    last_pass = cycle;
    while (done_cycle < 0 || pass0_cycle < 0 || cycle < pass0_cycle + 140) begin
      if (dut.u_engine.merge_begin && merge_begin_cycle < 0) begin
        merge_begin_cycle = cycle;
        last_pass = cycle;
        follow_inserts();
        compare_with_dut("list as the merge begins", 1);
        model_merge(epoch_bit, THRESHOLD, expect_drop, merge_expected, merge_dropped);
      end
      if (merge_begin_cycle >= 0 && cycle == merge_begin_cycle + 1) begin
        if (dut.queue_waiting || dut.request_valid) fail("requests left in the queue after the flush");
      end
      if (pass_done[0]) pass0_cycle = cycle;
      for (int l = 3; l >= 0; l--) if (dut.u_engine.merge_pass_end[l]) begin
        level_cycles[l] = cycle - last_pass;
        last_pass = cycle;
      end
      if (merge_done) done_cycle = cycle;
      tick();
      if (cycle - start_cycle > 5000) begin
        fail("merge does not finish");
        break;
      end
    end
    drain_cycles = merge_begin_cycle - start_cycle;
    merge_cycles = done_cycle - start_cycle;
    pass0_cycles = pass0_cycle - start_cycle;
    pause_cycles = 14 + ((done_cycle > pass0_cycle + 140) ? done_cycle : pass0_cycle + 140) - start_cycle;
    $display("  pause %0d cycles: %0d requests wait at merge_start, drain %0d, /64 %0d, /48 %0d, /32 %0d, /16 %0d, last query %0d, merge done %0d",
             pause_cycles, waiting_at_start, drain_cycles, level_cycles[3], level_cycles[2], level_cycles[1],
             level_cycles[0], pass0_cycles, merge_cycles);
    if (pause_cycles > PAUSE_LIMIT)
      fail($sformatf("pause of %0d cycles: merge_start at cycle %0d, merge begins at %0d, last /16 result at %0d, merge done at %0d",
                     pause_cycles, start_cycle, merge_begin_cycle, pass0_cycle, done_cycle));
    if (pause_cycles > worst_pause) worst_pause = pause_cycles;
    if (drain_cycles > worst_drain) worst_drain = drain_cycles;
    if (drain_cycles > dut.u_engine.DRAIN_LIMIT + 1 + DRAIN_FINISH)
      fail($sformatf("drain of %0d cycles, limit %0d", drain_cycles, dut.u_engine.DRAIN_LIMIT));
    show_profile();
    check_request_drops("after the merge");
    epoch_bit = !epoch_bit;
    epoch_number++;
  endtask

  // record checking
  logic [98:0] expected_all [$];   // expected stream with markers, in epoch order
  function automatic logic [98:0] marker(logic [31:0] number);
    return {32'h0, number, 2'd0, 1'b1, 32'h0};
  endfunction

  task automatic check_stream(string where);
    // records between markers in any order, markers in order, each exactly once
    int position = 0;
    int block_start = 0;
    logic [98:0] want [$];
    logic [98:0] got [$];
    if (received.size() != expected_all.size())
      fail($sformatf("%s: %0d records received, %0d expected", where, received.size(), expected_all.size()));
    for (int i = 0; i < expected_all.size() && i < received.size(); i++) begin
      bit is_marker = expected_all[i][32] && expected_all[i][31:0] == 0;
      if (is_marker) begin
        bit same;
        want.sort(); got.sort();
        same = want.size() == got.size();
        for (int k = 0; k < want.size() && same; k++) same = want[k] === got[k];
        if (!same) begin
          fail($sformatf("%s: records of the block ending at %0d differ", where, i));
          for (int k = 0; k < want.size() && k < 6; k++) $display("    want %025x got %025x", want[k], got[k]);
        end
        if (received[i] !== expected_all[i]) fail($sformatf("%s: marker %0d is %025x, expected %025x", where, i, received[i], expected_all[i]));
        want.delete(); got.delete();
      end else begin
        want.push_back(expected_all[i]);
        got.push_back(received[i]);
      end
    end
  endtask

  task automatic wait_stream(int count);
    int guard = 0;
    while (received.size() < count && guard < 200000) begin
      tick();
      guard++;
    end
  endtask

  // random prefixes with a given parent
  function automatic logic [63:0] child_of(logic [63:0] parent, int level);
    logic [63:0] r = {$urandom, $urandom};
    return (parent & mask(level[1:0] - 2'd1)) | (r & mask(level[1:0]) & ~mask(level[1:0] - 2'd1));
  endfunction

  function automatic bit listed_in_model(int level, logic [63:0] p);
    for (int w = 0; w < 2; w++) begin
      word_t x = model_way[w][level * 64 + list_hash(w, p)];
      if (is_live(x) && x.prefix == p) return 1;
    end
    for (int i = 0; i < 4; i++) if (is_live(model_stash[level][i]) && model_stash[level][i].prefix == p) return 1;
    return 0;
  endfunction

  // tests
  int total_expected_data = 0;

  task automatic run_clear();
    int start;
    $display("clear after reset");
    list_clear_start = 1;
    start = cycle;
    tick();
    list_clear_start = 0;
    while (!list_clear_done && cycle - start < 1000) tick();
    $display("  clear took %0d cycles", cycle - start);
    tick();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) model_way[w][a] = '0;
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++) model_stash[l][i] = '0;
    compare_with_dut("after clear");
  endtask

  task automatic run_inserts();
    logic [63:0] p;
    logic [63:0] crowd [$];
    int losses_before = loss_events;
    $display("single inserts against the model, with cuckoo chains, stash and losses");
    // prefixes whose two sets fall in sets 0..1 of /64 crowd four ways
    while (crowd.size() < 14) begin
      p = {$urandom, $urandom};
      if (list_hash(0, p) < 2 && list_hash(1, p) < 2) crowd.push_back(p);
    end
    foreach (crowd[i]) begin
      request(3, crowd[i]);
      wait_idle();
      follow_inserts();
      compare_with_dut($sformatf("crowded insert %0d", i));
    end
    // random inserts in every level, the estimate field from the threshold in force
    for (int i = 0; i < 60; i++) begin
      int level = i % 4;
      active_report_threshold = (i < 20) ? THRESHOLD : (i < 40) ? 31'd1 : 31'd2345;
      p = {$urandom, $urandom} & mask(level[1:0]);
      request(level, p);
      wait_idle();
      follow_inserts();
    end
    active_report_threshold = THRESHOLD;
    compare_with_dut("random inserts");
    if (loss_events - losses_before != model_loss) fail($sformatf("%0d losses counted, model %0d", loss_events - losses_before, model_loss));
    $display("  %0d list losses, as the model", model_loss);
    check_request_drops("inserts");
  endtask

  // 32 flows under different /16s, each flagged at all four levels every
  // 32 cycles, as in the burst of the design review
  task automatic run_burst();
    logic [63:0] flow [32];
    int start = cycle;
    int pops_before = pops;
    int drops_before = request_drops;
    int listed = 0;
    $display("burst of 128 requests: 32 flows at four levels, one flow per cycle, three rounds");
    for (int f = 0; f < 32; f++) flow[f] = {8'(f), 8'hA5, $urandom, 16'($urandom)};
    for (int round = 0; round < 3; round++)
      for (int f = 0; f < 32; f++) request_key(4'b1111, flow[f]);
    wait_idle();
    model_from_dut();
    for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) if (listed_in_model(l, flow[f] & mask(l[1:0]))) listed++;
    $display("  %0d of 128 listed after %0d cycles with %0d inserts, %0d requests dropped", listed, cycle - start,
             pops - pops_before, request_drops - drops_before);
    if (pops - pops_before != 128) fail($sformatf("burst: %0d inserts, 128 expected", pops - pops_before));
    if (listed != 128) begin
      fail($sformatf("burst: only %0d of 128 listed", listed));
      for (int l = 0; l < 4; l++) for (int f = 0; f < 32; f++) if (!listed_in_model(l, flow[f] & mask(l[1:0])))
        $display("    level %0d flow %0d never listed", l, f);
    end
    tick(4);
    check_request_drops("burst");
    for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) set_estimate(l, flow[f] & mask(l[1:0]));
    model_from_dut();
  endtask

  // repeats within the epoch, up to the 64th prefix of a level
  task automatic run_repeats();
    logic [63:0] p;
    int address;
    int pops_before;
    int fresh;
    $display("request filter: repeats in the epoch, up to 64 prefixes a level");

    // store a prefix repeated on eight cycles once
    do p = {$urandom, $urandom} & mask(1); while (!is_free(model_way[0][64 + list_hash(0, p)], epoch_bit));
    pops_before = pops;
    for (int i = 0; i < 8; i++) request(1, p);
    wait_idle();
    if (pops - pops_before != 1) fail($sformatf("repeats: %0d inserts, 1 expected", pops - pops_before));
    follow_inserts();
    compare_with_dut("repeated prefix");

    // Make the listed word stale through the back door, so that an insert of
    // a later repeat would show as a refresh.
    address = 64 + list_hash(0, p);
    model_way[0][address].epoch = !epoch_bit;
    ram_put(0, address, model_way[0][address]);
    pops_before = pops;
    for (int i = 0; i < 4; i++) begin
      request(1, p);
      tick(3);
    end
    wait_idle();
    if (pops != pops_before) fail($sformatf("repeat after the insert: %0d inserts, none expected", pops - pops_before));
    compare_with_dut("repeat after the insert");

    // fill the level up to 64 with new prefixes, and the first one is still a repeat
    fresh = REQUEST_LIMIT - taken_count[1];
    for (int i = 0; i < fresh; i++) begin
      request(1, {$urandom, $urandom});
      wait_idle();
    end
    pops_before = pops;
    request(1, p);
    wait_idle();
    if (pops != pops_before) fail($sformatf("repeat among 64 prefixes: %0d inserts, none expected", pops - pops_before));
    follow_inserts();
    model_way[0][address].epoch = epoch_bit;
    ram_put(0, address, model_way[0][address]);
    compare_with_dut("repeat among 64 prefixes");
    $display("  a prefix on 8 cycles and 5 later repeats inserted once, the last after %0d newer prefixes of its level",
             fresh);
  endtask

  // a new /48 prefix every cycle, faster than the engine inserts, and every
  // eighth key new at the other levels too
  task automatic run_level_burst();
    int pops_before;
    int drops_before = request_drops;
    $display("request queue: 64 new /48 prefixes in 64 cycles, every eighth key new at every level");

    // let the streamer empty the pending words first, so that the model's
    // inserts see the same free ways
    ready_percent = 100;
    wait_stream(expected_all.size());
    tick(20);
    model_from_dut();
    pops_before = pops;
    for (int i = 0; i < 64; i++) request_key((i % 8 == 0) ? 4'b1111 : 4'b0100, {$urandom, $urandom});
    wait_idle();
    tick(4);
    check_request_drops("/48 burst");
    if (request_drops != drops_before) fail("/48 burst: requests dropped");
    if (pops - pops_before != 64 + 24) fail($sformatf("/48 burst: %0d inserts, 88 expected", pops - pops_before));
    follow_inserts();
    compare_with_dut("/48 burst");
    $display("  %0d inserts, %0d requests dropped", pops - pops_before, request_drops - drops_before);
  endtask

  // merge with the model; report_ready as given
  task automatic run_merge(string name, bit expect_drop = 0);
    int drops_before = report_drops;
    $display("merge: %s", name);
    model_from_dut();
    end_epoch(expect_drop);
    foreach (merge_expected[i]) expected_all.push_back(merge_expected[i]);
    expected_all.push_back(marker(epoch_number - 1));
    total_expected_data += merge_expected.size();
    $display("  %0d records expected, %0d dropped", merge_expected.size(), merge_dropped);
    if (report_drops - drops_before != merge_dropped) fail($sformatf("%0d report drops counted, model %0d", report_drops - drops_before, merge_dropped));
    // non-pending words must match the model now, pending ones may already be sent
    compare_with_dut("after merge", 1);
  endtask

  // estimates: mostly random around the threshold, some saturated
  bit allow_saturation = 1;
  task automatic set_estimate(int level, logic [63:0] p);
    int r = allow_saturation ? $urandom_range(99) : $urandom_range(4, 99);
    logic [30:0] e;
    if (r < 4) e = MAX;
    else if (r < 30) e = 31'($urandom_range(200, 999));
    else e = 31'($urandom_range(1000, 60000));
    estimate_table[{level[1:0], p & mask(level[1:0])}] = e;
  endtask

  // build a tree of candidates through inserts
  task automatic run_tree(int per_level, int parents);
    logic [63:0] listed [4][$];
    $display("insert a tree of %0d candidates per level", per_level);
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < per_level; i++) begin
        logic [63:0] p;
        if (level == 0 || listed[level-1].size() == 0) p = {$urandom, $urandom} & mask(level[1:0]);
        else begin
          int j = $urandom_range((listed[level-1].size() < parents ? listed[level-1].size() : parents) - 1);
          p = child_of(listed[level-1][j], level);
          // a few skip a level to reach a farther ancestor
          if ($urandom_range(9) == 0 && level >= 2 && listed[level-2].size() > 0)
            p = child_of(child_of(listed[level-2][0], level - 1), level);
        end
        listed[level].push_back(p);
        set_estimate(level, p);
        request(level, p);
        tick($urandom_range(3));
      end
    end
    wait_idle();
  endtask

  // a full list written through the back door, ancestors in the level above
  task automatic fill_full(int parents = 0);
    logic [63:0] listed [4][$];
    $display("fill every set of every level through the back door");
    for (int level = 0; level < 4; level++) begin
      bit [1:0] used [64];
      int placed = 0;
      int tries = 0;
      for (int s = 0; s < 64; s++) used[s] = 0;
      while (placed < 128 && tries < 2000000) begin
        logic [63:0] p;
        int set0, set1;
        tries++;
        if (level == 0) p = {$urandom, $urandom} & mask(0);
        else if (parents != 0) p = child_of(listed[level-1][$urandom_range(parents - 1)], level);
        else p = child_of(listed[level-1][$urandom_range(listed[level-1].size() - 1)], level);
        set0 = list_hash(0, p); set1 = list_hash(1, p);
        if (!used[set0][0]) begin
          ram_put(0, level * 64 + set0, '{prefix: p, epoch: epoch_bit, pending: 0, estimate: 31'd1000, sum: 0});
          used[set0][0] = 1; placed++; listed[level].push_back(p); set_estimate(level, p);
        end else if (!used[set1][1]) begin
          ram_put(1, level * 64 + set1, '{prefix: p, epoch: epoch_bit, pending: 0, estimate: 31'd1000, sum: 0});
          used[set1][1] = 1; placed++; listed[level].push_back(p); set_estimate(level, p);
        end
      end
      $display("  level %0d: %0d words placed", level, placed);
    end
  endtask

  // Pick 64 keys for a pause case, each new at all four levels. Crowded
  // prefixes have both sets in a small range of sets, and each is the best
  // of a few tries under its key's prefix of the level above, the one that
  // makes the most relocations in the model without a loss. Other prefixes
  // take the first random try, as the list's capacity assumes.
  logic [63:0] pause_prefix [4][$];
  task automatic pick_pause_prefixes(int base, int sets, int wanted);
    word_t saved_way [2][256];
    word_t saved_stash [4][4];
    int saved_loss = model_loss, saved_moves = model_moves, saved_stashed = model_stashed;
    int saved_found [4];
    bit crowded = wanted > 1;
    int limit = sets;
    int tries = 0;
    saved_way = model_way;
    saved_stash = model_stash;
    saved_found = model_found;
    model_moves = 0;
    model_stashed = 0;
    model_loss = 0;
    for (int level = 0; level < 4; level++) pause_prefix[level].delete();
    for (int index = 0; index < 64; index++) begin
      for (int level = 0; level < 4; level++) begin
        logic [63:0] best;
        int best_moves = -1;
        int tried = 0;
        while (tried < wanted || best_moves < 0) begin
          logic [63:0] p;
          word_t way_before [2][64];
          word_t stash_before [4];
          int loss_before = model_loss, moves_before = model_moves, stashed_before = model_stashed;
          int set0, set1;
          p = {$urandom, $urandom} & mask(level[1:0]);
          if (level > 0) p = (pause_prefix[level-1][index] & mask(2'(level - 1))) | (p & ~mask(2'(level - 1)));
          tries++;
          if (tries % 20000 == 0 && limit < 64) limit++;
          set0 = (list_hash(0, p) - base) & 63;
          set1 = (list_hash(1, p) - base) & 63;
          if (set0 >= limit || set1 >= limit) continue;
          if (listed_in_model(level, p) || p inside {pause_prefix[level]}) continue;
          tried++;
          for (int w = 0; w < 2; w++) for (int s = 0; s < 64; s++) way_before[w][s] = model_way[w][level * 64 + s];
          stash_before = model_stash[level];
          model_insert(level, p, insert_estimate(), epoch_bit);
          if ((model_loss == loss_before || !crowded) && model_moves - moves_before > best_moves) begin
            best = p;
            best_moves = model_moves - moves_before;
          end
          for (int w = 0; w < 2; w++) for (int s = 0; s < 64; s++) model_way[w][level * 64 + s] = way_before[w][s];
          model_stash[level] = stash_before;
          model_loss = loss_before;
          model_moves = moves_before;
          model_stashed = stashed_before;
        end
        model_insert(level, best, insert_estimate(), epoch_bit);
        pause_prefix[level].push_back(best);
        set_estimate(level, best);
      end
    end
    if (crowded)
      $display("  both sets of every prefix in %0d sets from set %0d, best of %0d: %0d relocations, %0d stash placements and %0d losses in the model",
               limit, base, wanted, model_moves, model_stashed, model_loss);
    else
      $display("  random sets: %0d relocations, %0d stash placements and %0d losses in the model", model_moves,
               model_stashed, model_loss);
    model_way = saved_way;
    model_stash = saved_stash;
    model_found = saved_found;
    model_loss = saved_loss;
    model_moves = saved_moves;
    model_stashed = saved_stashed;
  endtask

  // Pause cases: 64 keys new at all four levels with report_ready low through
  // the pause. The requests are inserted in the epoch, or they all arrive in
  // the last cycles before merge_start, which is the queue's worst backlog
  // of 256 requests, as 64 rows of four levels or as 256 rows of one level in
  // level order. Crowded prefixes make the drain reach its limit, where a
  // request still waiting may be dropped if it is counted. Partly crowded
  // ones keep the drain just under the limit with every request inserted.
  // None may be dropped on random sets.
  string pause_name [$];
  int    pause_waiting [$];
  int    pause_drain [$];
  int    pause_dropped [$];
  int    pause_losses [$];
  int    pause_length [$];
  int    allowed_drops = 0;

  task automatic run_pause(bit late, int sets, int wanted, bit one_level);
    bit crowded = wanted > 1;
    int losses_before = loss_events;
    int pops_before = pops;
    int drops_before;
    int inserts;
    int dropped;
    string name;
    ready_percent = 100;
    wait_stream(expected_all.size());
    ready_percent = 0;
    tick(40);
    model_from_dut();
    if (!late) name = "requests in the epoch";
    else if (one_level) name = "late, 256 rows of one level";
    else name = "late, 64 rows of four levels";
    if (!crowded) name = {name, ", random sets"};
    else if (sets < 64 - 16) name = {name, ", crowded sets"};
    else name = {name, ", partly crowded sets"};
    $display("pause case: %s, report_ready low", name);
    pick_pause_prefixes(late ? 30 : 0, sets, wanted);
    if (late && one_level) begin
      for (int level = 0; level < 4; level++) for (int i = 0; i < 64; i++) begin
        late_valid.push_back(4'b1 << level);
        late_key.push_back(pause_prefix[3][i]);
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (late) begin
          late_valid.push_back(4'b1111);
          late_key.push_back(pause_prefix[3][i]);
        end else begin
          request_key(4'b1111, pause_prefix[3][i]);
          wait_idle();
        end
      end
    end
    if (!late) begin
      if (pops - pops_before != 256) fail($sformatf("%0d inserts in the epoch, 256 expected", pops - pops_before));
      follow_inserts();
      compare_with_dut("inserts of the epoch");
    end
    drops_before = request_drops;
    run_merge(name);
    inserts = pops - pops_before;
    dropped = request_drops - drops_before;
    $display("  %0d requests wait at merge_start, %0d inserted, %0d dropped at the drain limit and counted, %0d list losses",
             waiting_at_start, inserts, flushed_waiting, loss_events - losses_before);
    $display("  pause %0d cycles: drain %0d, passes and sweep %0d, margin %0d to %0d",
             pause_cycles, drain_cycles, pause_cycles - 14 - drain_cycles, PAUSE_LIMIT - pause_cycles, PAUSE_LIMIT);

    // every request inserted, or dropped at the limit and counted
    if (inserts + flushed_waiting != 256)
      fail($sformatf("pause case: %0d inserts and %0d drops at the drain limit, 256 requests", inserts, flushed_waiting));
    if (dropped != flushed_waiting)
      fail($sformatf("pause case: %0d requests counted as dropped, %0d left at the drain limit", dropped, flushed_waiting));
    if (!crowded && flushed_waiting != 0)
      fail($sformatf("pause case on random sets: %0d requests dropped at the drain limit", flushed_waiting));
    allowed_drops += flushed_waiting;
    pause_name.push_back(name);
    pause_waiting.push_back(waiting_at_start);
    pause_drain.push_back(drain_cycles);
    pause_dropped.push_back(flushed_waiting);
    pause_losses.push_back(loss_events - losses_before);
    pause_length.push_back(pause_cycles);
  endtask

  // A parent that comes back in another table word renames its children, so
  // the filter takes a listed /48 again. The insert finds it current and
  // gives it back, so a new /48 is still taken with 63 listed.
  task automatic run_retake();
    logic [63:0] listed [63];
    logic [63:0] fresh;
    logic [63:0] refused;
    int pops_before;
    int found_before;
    int drops_before;
    $display("retake: a listed /48 renamed by its parent's new table word, given back by the insert");
    ready_percent = 100;
    wait_stream(expected_all.size());
    tick(20);
    model_from_dut();
    pops_before = pops;
    found_before = found_events[2];
    drops_before = expected_request_drops;
    for (int i = 0; i < 63; i++) begin
      listed[i] = {$urandom, $urandom} & mask(2);
      request(2, listed[i]);
      wait_idle();
    end

    // the parent of the first moves, and the first asks again
    move_parent(1, listed[0] & mask(1));
    request(2, listed[0]);
    wait_idle();
    if (found_events[2] - found_before != 1)
      fail($sformatf("retake: %0d prefixes given back, 1 expected", found_events[2] - found_before));

    // one new prefix is taken, the next is refused
    fresh = {$urandom, $urandom} & mask(2);
    refused = {$urandom, $urandom} & mask(2);
    request(2, fresh);
    wait_idle();
    request(2, refused);
    wait_idle();
    follow_inserts();
    compare_with_dut("retake");
    if (pops - pops_before != 65) fail($sformatf("retake: %0d inserts, 65 expected", pops - pops_before));
    if (expected_request_drops - drops_before != 1)
      fail($sformatf("retake: %0d requests refused, 1 expected", expected_request_drops - drops_before));
    tick(4);
    check_request_drops("retake");
    allowed_drops += 1;
    $display("  %0d inserts, %0d given back, %0d refused with 64 listed", pops - pops_before,
             found_events[2] - found_before, expected_request_drops - drops_before);
  endtask

  initial begin
    int expected_total;
    if ($test$plusargs("trace")) begin
      $dumpfile("build/list_test/lachute_list_tb.vcd");
      $dumpvars(0, lachute_list_tb);
    end
    for (int i = 0; i < 4; i++) queries_seen[i] = 0;
    tick(5);
    rst_n = 1;
    tick(3);
    run_clear();

    run_burst();
    run_inserts();
    run_repeats();

    // estimates for what the insert tests left, then the first merge
    model_from_dut();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++)
      if (is_live(model_way[w][a])) set_estimate(a / 64, model_way[w][a].prefix);
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++)
      if (is_live(model_stash[l][i])) set_estimate(l, model_stash[l][i].prefix);
    ready_percent = 70;
    run_merge("insert leftovers, ready 70%");

    // a level burst in an epoch of its own
    run_level_burst();
    run_merge("/48 burst, ready 100%");

    // a renamed /48 taken again and given back, in an epoch of its own
    run_retake();
    run_merge("retake, ready 100%");

    // refresh a candidate of the merged epoch in place
    begin
      int found = 0;
      logic [63:0] stale;
      $display("refresh in the next epoch");
      model_from_dut();
      for (int a = 64; a < 256 && found == 0; a++) if (is_live(model_way[0][a]) && model_way[0][a].epoch != epoch_bit) begin
        stale = model_way[0][a].prefix;
        request(a / 64, stale);
        wait_idle();
        follow_inserts();
        if (!(ram_word(0, a).prefix == stale && ram_word(0, a).epoch == epoch_bit && ram_word(0, a).estimate == THRESHOLD))
          fail($sformatf("stale word at %02x not refreshed", a));
        compare_with_dut("refresh", 1);
        found = a;
      end
      if (found == 0) fail("no stale word to refresh");
      else $display("  level %0d prefix %016x refreshed in place", found / 64, stale);
    end

    run_tree(40, 6);
    begin
      // saturated chain: the parents of a saturated child condition to zero
      logic [63:0] chain;
      chain = {$urandom, $urandom} | 64'h8000_8000_8000_8000;
      $display("saturated chain /16 to /48");
      for (int l = 0; l < 3; l++) begin
        estimate_table[{l[1:0], chain & mask(l[1:0])}] = MAX;
        request(l, chain);
        wait_idle();
      end
    end
    ready_percent = 50;
    run_merge("tree of 40 per level, ready 50%");

    run_tree(60, 2);
    ready_percent = 90;
    run_merge("tree of 60 per level with shared ancestors, ready 90%");

    run_tree(60, 1);
    ready_percent = 100;
    run_merge("tree of 60 per level under one parent each, ready 100%");

    wait_stream(expected_all.size());
    check_stream("first four epochs");

    // pause cases
    run_pause(0, 34, 16, 0);
    run_pause(1, 34, 16, 0);
    run_pause(1, 64, 1, 0);
    run_pause(1, 34, 16, 1);
    run_pause(1, 64, 1, 1);
    run_pause(1, 52, 2, 1);
    ready_percent = 100;
    wait_stream(expected_all.size());
    check_stream("pause epochs");

    // full sets and stash, more candidates than an epoch can take, so that
    // the passes are at their longest
    ready_percent = 0;
    tick(40);
    fill_full();
    for (int level = 0; level < 4; level++) for (int i = 0; i < ($test$plusargs("no_stash") ? 0 : 4); i++) begin
      // four more per level go through four moves into the stash
      logic [63:0] p;
      p = ({$urandom, $urandom} | 64'h1) & mask(level[1:0]);
      p[63] = 1;
      set_estimate(level, p);
      request(level, p);
      wait_idle();
    end
    run_merge("full sets and stash, report_ready low");

    // full sets again, every child under one of two parents, so that the
    // ancestor updates of consecutive candidates meet in flight
    ready_percent = 100;
    wait_stream(expected_all.size());
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) ram_put(w, a, '0);
    allow_saturation = 0;
    fill_full(2);
    run_merge("full sets with shared parents, ready 100%");
    allow_saturation = 1;
    ready_percent = 0;

    // drop rule: two more epochs end while report_ready stays low
    run_tree(20, 4);
    run_merge("second waiting epoch, ready low");
    run_tree(20, 4);
    run_merge("third waiting epoch: reports dropped, marker kept", 1);
    if (received.size() > expected_all.size()) fail("too many records");
    ready_percent = 60;
    wait_stream(expected_all.size());
    tick(200);
    check_stream("all epochs");
    check_request_drops("end of the run");
    if (request_drops != allowed_drops)
      fail($sformatf("%0d requests dropped in the run, %0d expected", request_drops, allowed_drops));
    for (int l = 0; l < 4; l++)
      if (found_events[l] != model_found[l])
        fail($sformatf("level %0d: %0d prefixes reported current by the insert, %0d in the model", l, found_events[l],
                       model_found[l]));
    $display("pause cases:");
    foreach (pause_name[i])
      $display("  %s: %0d wait at merge_start, drain %0d cycles, %0d dropped at the drain limit, %0d list losses, pause %0d cycles",
               pause_name[i], pause_waiting[i], pause_drain[i], pause_dropped[i], pause_losses[i], pause_length[i]);
    $display("longest pause %0d cycles, longest drain %0d cycles", worst_pause, worst_drain);
    $display("rows served ahead of an older waiting row: %0d", rows_ahead);
    $display("FIGURE worst_pause_cycles %0d", worst_pause);
    // every pending word has been sent and written empty
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++)
      if (ram_word(w, a).pending) fail($sformatf("pending word left at way %0d addr %02x", w, a));
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++)
      if (stash_entry(l, i).pending) fail($sformatf("pending stash word left at %0d.%0d", l, i));
    expected_total = 0;
    foreach (expected_all[i]) if (!(expected_all[i][32] && expected_all[i][31:0] == 0)) expected_total++;
    if (report_events != expected_total) fail($sformatf("ev_report counted %0d, expected %0d", report_events, expected_total));
    begin
      int sat = 0;
      foreach (expected_all[i]) if (expected_all[i][32] && expected_all[i][31:0] != 0) sat++;
      if (saturated_events != sat) fail($sformatf("ev_saturated counted %0d, expected %0d", saturated_events, sat));
      $display("%0d data records and %0d markers received, %0d saturated", expected_total,
               expected_all.size() - expected_total, sat);
    end
    begin
      int ones = 0;
      foreach (received[i]) if (received[i][32] && received[i][31:0] == 1) ones++;
      $display("%0d saturated records with a count raised to 1", ones);
      if (ones < 2) fail("saturated chain did not give records with a count of 1");
    end
    if (errors == 0) $display("BENCH PASS: candidate list");
    else $display("BENCH FAIL: candidate list, %0d errors", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: candidate list, watchdog expired");
    $finish;
  end
endmodule
