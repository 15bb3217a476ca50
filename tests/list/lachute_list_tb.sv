// Candidate list testbench

`timescale 1ns/1ps
module lachute_list_tb;
  import lachute_pkg::*;
  import lachute_hash_pkg::*;

  localparam int QUERY_LATENCY = 8;  // result 9 cycles after the query, as the key path
  localparam logic [30:0] THRESHOLD = 31'd1000;
  localparam logic [30:0] MAX = 31'h7fffffff;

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
  logic [3:0][30:0] req_estimate = '0;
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

  // reference model of the list
  word_t model_way [2][256];
  word_t model_stash [4][4];
  int model_loss = 0;

  task automatic model_from_dut();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) model_way[w][a] = ram_word(w, a);
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++) model_stash[l][i] = stash_entry(l, i);
  endtask

  task automatic compare_with_dut(string where);
    int bad = 0;
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++)
      if (ram_word(w, a) !== model_way[w][a]) begin
        if (bad < 5) $display("  way %0d addr %02x dut %032x model %032x", w, a, ram_word(w, a), model_way[w][a]);
        bad++;
      end
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++)
      if (stash_entry(l, i) !== model_stash[l][i]) begin
        if (bad < 5) $display("  stash %0d.%0d dut %032x model %032x", l, i, stash_entry(l, i), model_stash[l][i]);
        bad++;
      end
    if (bad != 0) fail($sformatf("%s: %0d list words differ from the model", where, bad));
  endtask

  function automatic bit is_free(word_t w, logic e);
    return !w.pending && (w.estimate == 0 || w.epoch != e);
  endfunction
  function automatic bit is_live(word_t w);
    return w.estimate != 0 && !w.pending;
  endfunction

  task automatic model_stash_place(int level, word_t x, bit [3:0] free_at_lookup);
    for (int i = 0; i < 4; i++) if (free_at_lookup[i]) begin
      model_stash[level][i] = x;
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

  task automatic request(int level, logic [63:0] p, logic [30:0] x);
    req_valid[level] = 1;
    req_prefix[level] = p & mask(level[1:0]);
    req_estimate[level] = x;
    tick();
    req_valid[level] = 0;
  endtask

  task automatic wait_idle();
    int guard = 0;
    do begin
      tick();
      guard++;
    end while ((!dut.u_queue.empty || !dut.u_filter.idle || !dut.u_engine.insert_idle) && guard < 10000);
    tick(2);
  endtask

  int pause_cycles, merge_cycles, pass0_cycles;
  int drain_cycles;
  int level_cycles [4];

  // end an epoch as the epoch sequencer does: 14 cycles of key drain, merge,
  // sweep of the /16 slice after its pass
  task automatic end_epoch(bit expect_drop = 0);
    int start_cycle, done_cycle = -1, pass0_cycle = -1, merge_begin_cycle = -1;
    int last_pass = 0;
    tick(14);
    merge_start = 1;
    start_cycle = cycle;
    if (dut.drop_reports != expect_drop) fail($sformatf("drop decision %0d, expected %0d", dut.drop_reports, expect_drop));
    tick();
    merge_start = 0;
    last_pass = cycle;
    while (done_cycle < 0 || pass0_cycle < 0 || cycle < pass0_cycle + 140) begin
      if (dut.u_engine.merge_begin && merge_begin_cycle < 0) begin
        merge_begin_cycle = cycle;
        last_pass = cycle;
      end
      for (int l = 3; l >= 0; l--) if (pass_done[l]) begin
        if (l == 0) pass0_cycle = cycle;
      end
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
    if (pause_cycles > 2048) fail($sformatf("pause of %0d cycles", pause_cycles));
    show_profile();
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
      request(3, crowd[i], 31'd1200 + i);
      model_insert(3, crowd[i], 31'd1200 + i, epoch_bit);
      wait_idle();
      compare_with_dut($sformatf("crowded insert %0d", i));
    end
    // random inserts in every level
    for (int i = 0; i < 60; i++) begin
      int level = $urandom_range(3);
      p = {$urandom, $urandom} & mask(level[1:0]);
      request(level, p, 31'd1000 + i);
      model_insert(level, p, 31'd1000 + i, epoch_bit);
      wait_idle();
    end
    compare_with_dut("random inserts");
    // repeat of a current prefix changes nothing, a stale one is refreshed
    request(3, crowd[0], 31'd5);
    model_insert(3, crowd[0], 31'd5, epoch_bit);
    wait_idle();
    compare_with_dut("repeat insert");
    if (loss_events - losses_before != model_loss) fail($sformatf("%0d losses counted, model %0d", loss_events - losses_before, model_loss));
    $display("  %0d list losses, as the model", model_loss);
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
      for (int f = 0; f < 32; f++) begin
        for (int l = 0; l < 4; l++) begin
          req_valid[l] = 1;
          req_prefix[l] = flow[f] & mask(l[1:0]);
          req_estimate[l] = 31'd2000;
        end
        tick();
      end
      req_valid = 0;
      listed = 0;
      model_from_dut();
      for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) begin
        logic [63:0] p = flow[f] & mask(l[1:0]);
        bit found = 0;
        for (int w = 0; w < 2; w++) if (is_live(model_way[w][l * 64 + list_hash(w, p)]) && model_way[w][l * 64 + list_hash(w, p)].prefix == p) found = 1;
        for (int i = 0; i < 4; i++) if (is_live(model_stash[l][i]) && model_stash[l][i].prefix == p) found = 1;
        if (found) listed++;
      end
      if (listed == 128) $display("  all 128 listed after %0d rounds of 32 cycles (%0d cycles), %0d requests dropped and counted",
                                  round + 1, cycle - start, request_drops - drops_before);
    end
    if (listed != 128) fail($sformatf("burst: only %0d of 128 listed", listed));
    wait_idle();
    for (int f = 0; f < 32; f++) for (int l = 0; l < 4; l++) set_estimate(l, flow[f] & mask(l[1:0]));
    model_from_dut();
  endtask

  task automatic run_filter();
    int pops = 0;
    int drops_before = request_drops;
    logic [63:0] p = 64'h1234_5678_0000_0000;
    $display("recent-request filter and queue overflow");
    // the same prefix on eight cycles queues once
    for (int i = 0; i < 8; i++) begin
      req_valid[1] = 1; req_prefix[1] = p; req_estimate[1] = 31'd2000;
      tick();
      if (dut.u_queue.g_level[1].count > 1) fail("repeat was queued");
    end
    req_valid[1] = 0;
    model_insert(1, p, 31'd2000, epoch_bit);
    wait_idle();
    compare_with_dut("filtered repeats");
    // sixteen new prefixes in four levels in one cycle each: queues of two overflow
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < 4; l++) begin
        req_valid[l] = 1;
        req_prefix[l] = ({$urandom, $urandom} & mask(l[1:0])) | (64'h1 << (64 - 16 * (l + 1)));
        req_estimate[l] = 31'd3000;
      end
      tick();
    end
    req_valid = 0;
    wait_idle();
    tick(40);
    if (request_drops - drops_before == 0) fail("no request drop counted on queue overflow");
    $display("  %0d requests dropped and counted", request_drops - drops_before);
    model_from_dut();
  endtask

  // merge with the model; report_ready as given
  task automatic run_merge(string name, bit expect_drop = 0);
    logic [98:0] expected[$];
    int dropped = 0;
    int drops_before = report_drops;
    $display("merge: %s", name);
    model_from_dut();
    model_merge(epoch_bit, THRESHOLD, expect_drop, expected, dropped);
    foreach (expected[i]) expected_all.push_back(expected[i]);
    expected_all.push_back(marker(epoch_number));
    total_expected_data += expected.size();
    end_epoch(expect_drop);
    $display("  %0d records expected, %0d dropped", expected.size(), dropped);
    if (report_drops - drops_before != dropped) fail($sformatf("%0d report drops counted, model %0d", report_drops - drops_before, dropped));
    // non-pending words must match the model now, pending ones may already be sent
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++) begin
      word_t d = ram_word(w, a), m = model_way[w][a];
      if (!(d === m || (m.pending && d == '0))) fail($sformatf("after merge way %0d addr %02x dut %032x model %032x", w, a, d, m));
    end
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++) begin
      word_t d = stash_entry(l, i), m = model_stash[l][i];
      if (!(d === m || (m.pending && d == '0))) fail($sformatf("after merge stash %0d.%0d dut %032x model %032x", l, i, d, m));
    end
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
        request(level, p, 31'd1000);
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
    run_filter();

    // refresh of stale words after an epoch change without a merge
    begin
      logic [63:0] p = model_way[0][3 * 64 + list_hash(0, model_way[0][3*64].prefix)].prefix;
      $display("refresh after an epoch change");
      epoch_bit = !epoch_bit;
      model_from_dut();
      for (int a = 0; a < 256; a++) if (is_live(model_way[0][a]) && a / 64 > 0) begin
        logic [63:0] refreshed = model_way[0][a].prefix;
        // the filter is flushed only at a merge start, so push the prefix out of it
        for (int i = 0; i < 4; i++) begin
          logic [63:0] other = ({$urandom, $urandom} | 64'h0001_0001_0001_0001) & mask(2'(a / 64));
          request(a / 64, other, 31'd900);
          model_insert(a / 64, other, 31'd900, epoch_bit);
          wait_idle();
        end
        compare_with_dut("inserts before the refresh");
        request(a / 64, refreshed, 31'd777);
        model_insert(a / 64, refreshed, 31'd777, epoch_bit);
        wait_idle();
        compare_with_dut("refresh");
        break;
      end
      epoch_bit = !epoch_bit;
      if (p == 0) tick();
    end

    // estimates for what the insert tests left, then the first merge
    model_from_dut();
    for (int w = 0; w < 2; w++) for (int a = 0; a < 256; a++)
      if (is_live(model_way[w][a])) set_estimate(a / 64, model_way[w][a].prefix);
    for (int l = 0; l < 4; l++) for (int i = 0; i < 4; i++)
      if (is_live(model_stash[l][i])) set_estimate(l, model_stash[l][i].prefix);
    ready_percent = 70;
    run_merge("insert leftovers, ready 70%");

    run_tree(40, 6);
    begin
      // saturated chain: the parents of a saturated child condition to zero
      logic [63:0] chain = {$urandom, $urandom} | 64'h8000_8000_8000_8000;
      $display("saturated chain /16 to /48");
      for (int l = 0; l < 3; l++) begin
        estimate_table[{l[1:0], chain & mask(l[1:0])}] = MAX;
        request(l, chain, 31'd5000);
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
    check_stream("first three epochs");

    // worst case: full sets, stash filled by inserts, queue full at merge start
    ready_percent = 0;
    fill_full();
    begin
      // four more per level go through four moves into the stash
      for (int level = 0; level < 4; level++) for (int i = 0; i < ($test$plusargs("no_stash") ? 0 : 4); i++) begin
        logic [63:0] p = ({$urandom, $urandom} | 64'h1) & mask(level[1:0]);
        p[63] = 1;
        set_estimate(level, p);
        request(level, p, 31'd1000);
        wait_idle();
      end
      model_from_dut();
      // two more per level arrive just as the epoch ends, so the queue is full
      tick(14);
      for (int i = 0; i < 3; i++) begin
        for (int l = 0; l < 4; l++) begin
          req_valid[l] = 1;
          req_prefix[l] = ({$urandom, $urandom} | 64'h1 << (64 - 16 * (l + 1))) & mask(l[1:0]);
          req_estimate[l] = 31'd1000;
          estimate_table[{l[1:0], req_prefix[l]}] = 31'd5000;
        end
        if (i == 2) merge_start = 1;
        tick();
      end
      req_valid = 0;
      merge_start = 0;
    end
    begin
      logic [98:0] expected[$];
      int dropped = 0;
      int worst_pause;
      int loss_before = loss_events;
      int start_cycle, done_cycle, pass0_cycle;
      int merge_begin_cycle;
      int last_pass;
      start_cycle = cycle - 1;
      done_cycle = -1;
      pass0_cycle = -1;
      $display("merge: full list, full queue, report_ready low through the pause");
      tick();
      $display("  queue holds %0d requests after merge start",
               dut.u_queue.g_level[0].count + dut.u_queue.g_level[1].count + dut.u_queue.g_level[2].count + dut.u_queue.g_level[3].count);
      while (!dut.u_engine.merge_begin) tick();
      merge_begin_cycle = cycle;
      last_pass = cycle;
      // the model cannot follow the queued inserts, so the merge is checked
      // from the list as it stands after the drain
      model_from_dut();
      model_merge(epoch_bit, THRESHOLD, 0, expected, dropped);
      foreach (expected[i]) expected_all.push_back(expected[i]);
      expected_all.push_back(marker(epoch_number));
      while (done_cycle < 0 || pass0_cycle < 0 || cycle < pass0_cycle + 140) begin
        if (pass_done[0]) pass0_cycle = cycle;
        for (int l = 3; l >= 0; l--) if (dut.u_engine.merge_pass_end[l]) begin
          level_cycles[l] = cycle - last_pass;
          last_pass = cycle;
        end
        if (merge_done) done_cycle = cycle;
        tick();
      end
      worst_pause = 14 + ((done_cycle > pass0_cycle + 140) ? done_cycle : pass0_cycle + 140) - start_cycle;
      $display("  pause %0d cycles: drain %0d, /64 %0d, /48 %0d, /32 %0d, /16 %0d, last query %0d, merge done %0d",
               worst_pause, merge_begin_cycle - start_cycle, level_cycles[3], level_cycles[2], level_cycles[1],
               level_cycles[0], pass0_cycle - start_cycle, done_cycle - start_cycle);
      $display("  losses during the drain: %0d", loss_events - loss_before);
      $display("FIGURE worst_pause_cycles %0d", worst_pause);
      show_profile();
      if (worst_pause > 2048) fail("worst-case pause over 2048 cycles");
      epoch_bit = !epoch_bit;
      epoch_number++;
      $display("  %0d records expected", expected.size());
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
