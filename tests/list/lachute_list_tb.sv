// Candidate list testbench

`timescale 1ns/1ps
module lachute_list_tb;
  import lachute_pkg::*;
  import lachute_hash_pkg::*;

  localparam int QUERY_LATENCY = 8;  // result 9 cycles after the query, as the key path
  localparam logic [30:0] THRESHOLD = 31'd1000;
  localparam logic [30:0] MAX = 31'h7fffffff;
  localparam int TABLE_ENTRIES = 16;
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
  logic [3:0][63:0] req_prefix = '0;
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

  // backdoor request table access
  function automatic int table_waiting(int level);
    return int'(dut.u_requests.level_waiting[level]);
  endfunction

  // Model the request tables cycle by cycle: the prefixes that each level has
  // taken in the epoch in order of arrival, how many of them the insert
  // engine has taken, and the requests staged for the next edge.
  logic [63:0] table_prefix [4][$];
  int table_served [4];
  logic [3:0] stage_valid = 0;
  logic [3:0][63:0] stage_prefix;
  int expected_request_drops = 0;
  int level_request_drops [4];
  int flushed_waiting = 0;

  function automatic bit table_knows(int level, logic [63:0] p);
    int taken = table_prefix[level].size();
    for (int i = (taken > TABLE_ENTRIES) ? taken - TABLE_ENTRIES : 0; i < taken; i++)
      if (table_prefix[level][i] == p) return 1;
    return 0;
  endfunction

  // follow every request that the insert engine takes
  int pops = 0;
  logic [1:0]  popped_level [$];
  logic [63:0] popped_prefix [$];
  always @(posedge clk) begin
    int waiting [4];
    int l;
    for (l = 0; l < 4; l++) begin
      waiting[l] = table_prefix[l].size() - table_served[l];
      if (rst_n && table_waiting(l) != waiting[l])
        fail($sformatf("level %0d table: %0d requests wait, %0d in the model", l, table_waiting(l), waiting[l]));
    end
    if (dut.request_pop) begin
      l = int'(dut.request_level);
      pops++;
      popped_level.push_back(dut.request_level);
      popped_prefix.push_back(dut.request_prefix);
      if (waiting[l] == 0)
        fail($sformatf("level %0d request %016x taken, none waits in the model", l, dut.request_prefix));
      else if (table_prefix[l][table_served[l]] != dut.request_prefix)
        fail($sformatf("level %0d request %016x taken, %016x expected", l, dut.request_prefix,
                       table_prefix[l][table_served[l]]));
      table_served[l]++;
    end
    for (l = 0; l < 4; l++) begin
      if (stage_valid[l] && !table_knows(l, stage_prefix[l])) begin
        if (dut.u_engine.merge_begin || waiting[l] == TABLE_ENTRIES) begin
          expected_request_drops++;
          level_request_drops[l]++;
        end else begin
          table_prefix[l].push_back(stage_prefix[l]);
        end
      end
    end
    if (dut.u_engine.merge_begin) begin
      flushed_waiting = waiting[0] + waiting[1] + waiting[2] + waiting[3];
      expected_request_drops += flushed_waiting;
      for (l = 0; l < 4; l++) begin
        table_prefix[l].delete();
        table_served[l] = 0;
      end
    end
    stage_valid = rst_n ? req_valid : 4'b0;
    for (l = 0; l < 4; l++) stage_prefix[l] = req_prefix[l] & mask(l[1:0]);
  end

  // reference model of the list
  word_t model_way [2][256];
  word_t model_stash [4][4];
  int model_loss = 0;
  int model_moves = 0, model_stashed = 0;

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
      return;
    end
    if (is_live(word1) && word1.prefix == p) begin
      if (word1.epoch != e) model_way[1][address1] = fresh;
      return;
    end
    if (stash_match >= 0) begin
      if (model_stash[level][stash_match].epoch != e) model_stash[level][stash_match] = fresh;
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

  // offer the requests of one cycle
  task automatic request_cycle(logic [3:0] valid, logic [3:0][63:0] prefixes);
    for (int l = 0; l < 4; l++) req_prefix[l] = prefixes[l] & mask(l[1:0]);
    req_valid = valid;
    tick();
    req_valid = 0;
  endtask

  task automatic request(int level, logic [63:0] p);
    logic [3:0][63:0] prefixes = '0;
    prefixes[level] = p;
    request_cycle(4'b1 << level, prefixes);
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
    end while ((dut.u_requests.waiting || !dut.u_engine.insert_idle) && guard < 10000);
    tick(2);
  endtask

  // Drops leave the backlog one a cycle, so let it run out before the count
  // is checked.
  task automatic check_request_drops(string where);
    int guard = 0;
    while ((dut.u_requests.backlog != 0 || dut.u_requests.dropped != 0 || dut.u_requests.abandoned != 0
            || dut.u_requests.ev_request_dropped) && guard < 70000) begin
      tick();
      guard++;
    end
    tick();
    if (request_drops != expected_request_drops)
      fail($sformatf("%s: %0d request drops counted, %0d expected", where, request_drops, expected_request_drops));
  endtask

  int pause_cycles, merge_cycles, pass0_cycles;
  int drain_cycles;
  bit drain_closed;
  int level_cycles [4];
  logic [98:0] merge_expected [$];
  int merge_dropped;

  // requests of the last cycles before merge_start, one entry per cycle
  logic [3:0]       late_valid [$];
  logic [3:0][63:0] late_prefix [$];

  // backdoor check that a flush left the tables empty and forgetful
  function automatic bit table_forgets();
    return dut.u_requests.g_level[0].entry_used == 0 && dut.u_requests.g_level[1].entry_used == 0
           && dut.u_requests.g_level[2].entry_used == 0 && dut.u_requests.g_level[3].entry_used == 0;
  endfunction

  // End an epoch as the epoch sequencer does: 14 cycles of key drain, the
  // drain of the request tables, the merge and the sweep of the /16 slice
  // after its pass. The list model follows the inserts of the drain, and the
  // merge model starts from the list as the merge begins.
  int worst_pause = 0;
  task automatic end_epoch(bit expect_drop);
    int start_cycle, done_cycle = -1, pass0_cycle = -1, merge_begin_cycle = -1;
    int last_pass = 0;
    merge_expected.delete();
    merge_dropped = 0;
    drain_closed = 0;
    if (late_valid.size() != 0 && ready_percent != 0) fail("late requests need report_ready low");
    if (late_valid.size() < 14) tick(14 - late_valid.size());
    foreach (late_valid[i]) request_cycle(late_valid[i], late_prefix[i]);
    late_valid.delete();
    late_prefix.delete();
    merge_start = 1;
    start_cycle = cycle;
    if (dut.drop_reports != expect_drop) fail($sformatf("drop decision %0d, expected %0d", dut.drop_reports, expect_drop));
    tick();
    merge_start = 0;
    last_pass = cycle;
    while (done_cycle < 0 || pass0_cycle < 0 || cycle < pass0_cycle + 140) begin
      if (dut.u_engine.drain_closed) drain_closed = 1;
      if (dut.u_engine.merge_begin && merge_begin_cycle < 0) begin
        merge_begin_cycle = cycle;
        last_pass = cycle;
        follow_inserts();
        compare_with_dut("list as the merge begins", 1);
        model_merge(epoch_bit, THRESHOLD, expect_drop, merge_expected, merge_dropped);
      end
      if (merge_begin_cycle >= 0 && cycle == merge_begin_cycle + 1) begin
        if (dut.u_requests.waiting || !table_forgets()) fail("request tables not empty after the flush");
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
    $display("  pause %0d cycles: drain %0d, /64 %0d, /48 %0d, /32 %0d, /16 %0d, last query %0d, merge done %0d",
             pause_cycles, drain_cycles, level_cycles[3], level_cycles[2], level_cycles[1], level_cycles[0],
             pass0_cycles, merge_cycles);
    if (pause_cycles > PAUSE_LIMIT)
      fail($sformatf("pause of %0d cycles: merge_start at cycle %0d, merge begins at %0d, last /16 result at %0d, merge done at %0d",
                     pause_cycles, start_cycle, merge_begin_cycle, pass0_cycle, done_cycle));
    if (pause_cycles > worst_pause) worst_pause = pause_cycles;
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
      int level = $urandom_range(3);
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
    int drops_before = request_drops;
    int listed = 0;
    $display("burst of 128 requests: 32 flows at four levels, one flow per cycle");
    for (int f = 0; f < 32; f++) flow[f] = {8'(f), 8'hA5, $urandom, 16'($urandom)};
    for (int round = 0; round < 200 && listed < 128; round++) begin
      for (int f = 0; f < 32; f++) request_cycle(4'b1111, {4{flow[f]}});
      listed = 0;
      model_from_dut();
      for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) if (listed_in_model(l, flow[f] & mask(l[1:0]))) listed++;
      if (listed == 128) $display("  all 128 listed after %0d rounds of 32 cycles (%0d cycles), %0d requests dropped and counted",
                                  round + 1, cycle - start, request_drops - drops_before);
    end
    if ($test$plusargs("burst_trace")) for (int l = 0; l < 4; l++) begin
      string line = "";
      for (int i = 0; i < table_prefix[l].size(); i++)
        for (int f = 0; f < 32; f++) if ((flow[f] & mask(l[1:0])) == table_prefix[l][i]) line = {line, $sformatf(" %0d", f)};
      $display("    level %0d takes:%s", l, line);
    end
    if (listed != 128) begin
      fail($sformatf("burst: only %0d of 128 listed", listed));
      for (int l = 0; l < 4; l++) for (int f = 0; f < 32; f++) if (!listed_in_model(l, flow[f] & mask(l[1:0])))
        $display("    level %0d flow %0d never listed", l, f);
    end
    wait_idle();
    tick(4);
    check_request_drops("burst");
    for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) set_estimate(l, flow[f] & mask(l[1:0]));
    model_from_dut();
  endtask

  task automatic run_table();
    logic [63:0] p;
    int address;
    int pops_before;
    int drops_before;
    int level_drops;
    int others_before [4];
    logic [3:0][63:0] prefixes;
    $display("request tables: repeats, the last 16 prefixes, a full table");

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

    // take the prefix again once 16 newer ones have pushed it out
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      request(1, {$urandom, $urandom});
      wait_idle();
    end
    pops_before = pops;
    request(1, p);
    wait_idle();
    if (pops - pops_before != 1) fail($sformatf("prefix older than the last 16: %0d inserts, 1 expected", pops - pops_before));
    follow_inserts();
    compare_with_dut("prefix older than the last 16");
    if (ram_word(0, address).epoch != epoch_bit) fail("prefix older than the last 16 not refreshed");
    $display("  a prefix on 8 cycles and 4 later repeats inserted once, and again after 16 newer prefixes");

    // Offer a new /48 prefix every cycle, faster than the engine inserts,
    // and a new prefix at every other level every eighth cycle.
    pops_before = pops;
    drops_before = expected_request_drops;
    for (int l = 0; l < 4; l++) others_before[l] = level_request_drops[l];
    for (int i = 0; i < 48; i++) begin
      for (int l = 0; l < 4; l++) prefixes[l] = {$urandom, $urandom};
      request_cycle((i % 8 == 0) ? 4'b1111 : 4'b0100, prefixes);
    end
    wait_idle();
    tick(4);
    level_drops = expected_request_drops - drops_before;
    check_request_drops("full /48 table");
    if (level_drops == 0) fail("full /48 table: no request dropped");
    for (int l = 0; l < 4; l++)
      if (l != 2 && level_request_drops[l] != others_before[l]) fail($sformatf("full /48 table: level %0d dropped requests", l));
    if (pops - pops_before != 48 + 18 - level_drops)
      fail($sformatf("full /48 table: %0d inserts, %0d expected", pops - pops_before, 48 + 18 - level_drops));
    follow_inserts();
    compare_with_dut("full /48 table");
    $display("  48 new /48 prefixes in 48 cycles: %0d dropped and counted, the other levels' 18 all inserted", level_drops);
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

  // Pick 64 new prefixes a level for a pause case, with both sets of each in
  // a small range of sets. Each prefix is the one of 16 tries that makes the
  // most relocations in the model without a loss. Every prefix below /16 is
  // under a listed /16 and under no listed /32 or /48, so that each ancestor
  // search ends with an update.
  logic [63:0] pause_prefix [4][$];
  task automatic pick_pause_prefixes(int base, int sets);
    word_t saved_way [2][256];
    word_t saved_stash [4][4];
    int saved_loss = model_loss, saved_moves = model_moves, saved_stashed = model_stashed;
    saved_way = model_way;
    saved_stash = model_stash;
    model_moves = 0;
    model_stashed = 0;
    for (int level = 0; level < 4; level++) begin
      int limit = sets;
      int tries = 0;
      pause_prefix[level].delete();
      while (pause_prefix[level].size() < 64) begin
        logic [63:0] best;
        int best_moves = -1;
        int tried = 0;
        while (tried < 16 || best_moves < 0) begin
          logic [63:0] p;
          word_t way_before [2][64];
          word_t stash_before [4];
          int loss_before = model_loss, moves_before = model_moves, stashed_before = model_stashed;
          int set0, set1;
          p = {$urandom, $urandom} & mask(level[1:0]);
          if (level > 0) p = (pause_prefix[0][$urandom_range(63)] & mask(0)) | (p & ~mask(0));
          tries++;
          if (tries % 20000 == 0 && limit < 64) limit++;
          if (level > 1 && (p & mask(1)) inside {pause_prefix[1]}) continue;
          if (level > 2 && (p & mask(2)) inside {pause_prefix[2]}) continue;
          set0 = (list_hash(0, p) - base) & 63;
          set1 = (list_hash(1, p) - base) & 63;
          if (set0 >= limit || set1 >= limit) continue;
          if (listed_in_model(level, p)) continue;
          tried++;
          for (int w = 0; w < 2; w++) for (int s = 0; s < 64; s++) way_before[w][s] = model_way[w][level * 64 + s];
          stash_before = model_stash[level];
          model_insert(level, p, insert_estimate(), epoch_bit);
          if (model_loss == loss_before && model_moves - moves_before > best_moves) begin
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
    $display("  both sets of every prefix in %0d sets from set %0d: %0d relocations and %0d stash placements in the model",
             sets, base, model_moves, model_stashed);
    model_way = saved_way;
    model_stash = saved_stash;
    model_loss = saved_loss;
    model_moves = saved_moves;
    model_stashed = saved_stashed;
  endtask

  // 64 new prefixes a level, crowded, report_ready low through the pause,
  // inserted in the epoch or all arriving in its last 64 cycles
  task automatic run_pause(bit late);
    int losses_before = loss_events;
    int pops_before = pops;
    int drops_before;
    ready_percent = 100;
    wait_stream(expected_all.size());
    ready_percent = 0;
    tick(40);
    model_from_dut();
    if (late) $display("pause case: 64 new prefixes a level in the last 64 cycles before merge_start, report_ready low");
    else $display("pause case: 64 new prefixes a level inserted in the epoch, report_ready low");
    pick_pause_prefixes(late ? 30 : 0, 34);
    for (int i = 0; i < 64; i++) begin
      logic [3:0][63:0] prefixes;
      for (int l = 0; l < 4; l++) prefixes[l] = pause_prefix[l][i];
      if (late) begin
        late_valid.push_back(4'b1111);
        late_prefix.push_back(prefixes);
      end else begin
        request_cycle(4'b1111, prefixes);
        wait_idle();
      end
    end
    if (!late) begin
      if (pops - pops_before != 256) fail($sformatf("%0d inserts in the epoch, 256 expected", pops - pops_before));
      follow_inserts();
      compare_with_dut("inserts of the epoch");
    end
    drops_before = request_drops;
    run_merge(late ? "late requests" : "requests in the epoch");
    $display("  %0d inserts, %0d list losses, %0d requests dropped, %0d of them waiting at the drain limit",
             pops - pops_before, loss_events - losses_before, request_drops - drops_before, flushed_waiting);
    $display("  pause %0d cycles: drain %0d, passes and sweep %0d, margin %0d to %0d",
             pause_cycles, drain_cycles, pause_cycles - 14 - drain_cycles, PAUSE_LIMIT - pause_cycles, PAUSE_LIMIT);
    if (late && !(drain_closed && flushed_waiting > 0)) fail("late requests: none left waiting at the drain limit");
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
    run_table();

    // estimates for what the insert tests left, then the first merge
    model_from_dut();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++)
      if (is_live(model_way[w][a])) set_estimate(a / 64, model_way[w][a].prefix);
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++)
      if (is_live(model_stash[l][i])) set_estimate(l, model_stash[l][i].prefix);
    ready_percent = 70;
    run_merge("insert leftovers, ready 70%");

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
    run_pause(0);
    run_pause(1);
    ready_percent = 100;
    wait_stream(expected_all.size());
    check_stream("pause epochs");

    // worst case: full sets, stash filled by inserts, tables full at merge start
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
    for (int i = 0; i < 20; i++) begin
      // new prefixes at every level in the last 20 cycles
      logic [3:0][63:0] prefixes;
      for (int l = 0; l < 4; l++) begin
        prefixes[l] = ({$urandom, $urandom} | 64'h1 << (64 - 16 * (l + 1))) & mask(l[1:0]);
        estimate_table[{l[1:0], prefixes[l]}] = 31'd5000;
      end
      late_valid.push_back(4'b1111);
      late_prefix.push_back(prefixes);
    end
    begin
      int drops_before;
      drops_before = request_drops;
      run_merge("full sets and stash, tables full at merge start, report_ready low");
      $display("  %0d requests dropped, %0d of them waiting at the drain limit", request_drops - drops_before, flushed_waiting);
      if (!(drain_closed && flushed_waiting > 0)) fail("full sets: no request left waiting at the drain limit");
    end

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
