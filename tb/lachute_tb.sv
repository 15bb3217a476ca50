// lachute top-level testbench

`timescale 1ns/1ps

module lachute_tb;

  import lachute_tb_pkg::*;
  import lachute_hash_pkg::*;

  localparam int SCAN_CHAINS = lachute_pkg::SCAN_CHAINS;

  // design ports
  logic clk;
  logic rst_n;
  logic key_valid;
  logic key_ready;
  logic [63:0] key_data;
  logic [13:0] key_len;
  logic report_valid;
  logic report_ready;
  logic [98:0] report_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [47:0] ring_in;
  logic [47:0] ring_out;
  logic ring_ready;
  logic [3:0] ring_node_id;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  lachute dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_len(key_len),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_ready(ring_ready),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 0.943;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(1.7);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // failures and notes
  int errors = 0;
  int notes = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("ERROR [%0t] %s", $time, text);
    if (errors == 60) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 20) $display("note: %s", text);
    if (notes == 20) $display("note: further notes are counted but not printed");
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: %0d notes", test_name, notes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Bench state

  typedef enum int {CORE_RESET, CORE_CLEAR, CORE_RUN, CORE_PAUSE} core_state_t;
  typedef enum int {RING_RESET, RING_WAKE, RING_UP} ring_state_t;
  typedef enum int {READY_RANDOM, READY_LOW, READY_HIGH} ready_mode_t;
  typedef enum int {STREAM_OFF, STREAM_WORKLOAD, STREAM_BACKGROUND} stream_mode_t;

  longint cycle = 0;
  core_state_t core_state = CORE_RESET;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = 0;
  bit ready_late = 0;
  int low_run = 0;
  bit epoch_late = 0;

  epoch_book books [int];
  epoch_book current;
  epoch_book paused_books [$];
  event check_due;
  int report_epoch = 0;
  bit exact_mode = 0;

  // Tables the ending epoch wrote, valid but stale in the next epoch
  bit carried [LEVELS-1][bit [63:0]];

  // settings as held by the ring registers, and their history, from which
  // the settings in force at each epoch opening follow
  typedef struct {
    realtime at;
    settings_t value;
  } settings_change_t;
  settings_t ring_settings;
  settings_change_t changes [$];
  realtime ring_quiet_until = 0.0;

  // totals since the last core reset
  longint keys_total = 0;
  longint stalls_total = 0;
  longint tail_total = 0;
  longint epochs_paused = 0;
  longint records_total = 0;
  longint saturated_total = 0;
  longint offered_run = 0;
  longint longest_pause = 0;

  // checks that wait for the loss counters
  // A deferred check fails unless one of the counters in its mask moved
  // since the last snapshot.
  typedef struct {
    string text;
    bit [COUNTERS-1:0] excused_by;
  } deferred_t;
  deferred_t deferred [$];
  longint counter_base [COUNTERS];

  // key driver
  key_entry_t key_queue [$];
  bit key_holding = 0;
  stream_mode_t stream_mode = STREAM_OFF;
  longint stream_count = 0;
  event stream_done;
  logic [63:0] stream_key;
  logic [13:0] stream_length;
  bit tail_quiet = 0;
  int background_percent = 50;
  bit idle_hold = 0;

  // accepted keys, logged while a test needs their cycles
  bit log_keys = 0;
  longint log_cycle [$];
  logic [63:0] log_data [$];

  // fast path for long runs of one key
  bit fast_valid = 0;
  logic [63:0] fast_key;
  epoch_book fast_book;
  longint fast_units = 0;

  // report port
  bit show_records = 0;
  logic [98:0] arrived [$];
  ready_mode_t ready_mode = READY_RANDOM;
  int ready_percent = 70;
  bit held_valid = 0;
  bit held_ready = 0;
  logic [98:0] held_data;
  bit held_skip = 1;

  // Hashes

  function automatic int sketch_entry(int row, logic [63:0] key);
    return int'(row_hash(row, key));
  endfunction

  function automatic int table_entry(int index, logic [63:0] key);
    return int'(table_hash(index, key));
  endfunction

  // Key model

  function automatic bit table_valid(epoch_book book, int level, logic [63:0] prefix);
    if (book.decided[level].exists(prefix) && book.land[level][prefix] <= cycle) return 1;
    if (book.exact && carried[level].exists(prefix)) return 1;
    return 0;
  endfunction

  function automatic void flush_fast();
    if (fast_valid && fast_units > 0) begin
      for (int level = 0; level < LEVELS; level++) begin
        fast_book.add(level, prefix_of(fast_key, level), fast_units);
      end
    end
    fast_units = 0;
    fast_valid = 0;
  endfunction

  function automatic void take_key(logic [63:0] data, logic [13:0] length);
    longint units;
    bit enabled;
    bit level_on [LEVELS];
    logic [63:0] prefix [LEVELS];
    bit all_open;

    units = units_of(length);
    if (log_keys) begin
      log_cycle.push_back(cycle);
      log_data.push_back(data);
    end
    keys_total++;
    current.keys++;
    if (cycle + SPLIT_STALL_CYCLE >= current.end_cycle) current.tail_keys++;

    // extend a run of one key without touching the tables
    if (fast_valid && fast_book == current && data == fast_key) begin
      fast_units += units;
      return;
    end
    flush_fast();

    // update every level the key reaches
    enabled = 1;
    for (int level = 0; level < LEVELS; level++) begin
      prefix[level] = prefix_of(data, level);
      current.seen[level][prefix[level]] = 1;
      level_on[level] = enabled;
      if (enabled) current.add(level, prefix[level], units);
      if (level < LEVELS - 1) enabled = enabled && table_valid(current, level, prefix[level]);
    end

    // decide one split, lowest level first
    for (int level = 0; level < LEVELS - 1; level++) begin
      if (level_on[level] && current.count(level, prefix[level]) >= longint'(current.settings.split) &&
          !current.decided[level].exists(prefix[level])) begin
        current.decided[level][prefix[level]] = 1;
        current.land[level][prefix[level]] = cycle + SPLIT_WINDOW;
        current.stalls_expected.push_back(cycle + SPLIT_STALL_CYCLE);
        break;
      end
    end

    // open the fast path once nothing more can change for this key
    all_open = level_on[LEVELS-1];
    for (int level = 0; level < LEVELS - 1; level++) begin
      all_open = all_open && current.decided[level].exists(prefix[level]) && current.land[level][prefix[level]] <= cycle;
    end
    if (all_open) begin
      fast_valid = 1;
      fast_key = data;
      fast_book = current;
      fast_units = 0;
    end
  endfunction

  function automatic longint book_count(epoch_book book, int level, logic [63:0] prefix);
    flush_fast();
    return book.count(level, prefix);
  endfunction

  // Epoch checks

  function automatic bit [COUNTERS-1:0] loss_mask(bit splits, bit whole_epoch);
    bit [COUNTERS-1:0] mask = '0;
    mask[COUNT_LIST_LOSSES] = 1;
    mask[COUNT_REQUESTS_DROPPED] = 1;
    mask[COUNT_SPLITS_DROPPED] = splits;
    mask[COUNT_REPORTS_DROPPED] = whole_epoch;
    return mask;
  endfunction

  function automatic void defer(string text, bit [COUNTERS-1:0] excused_by);
    deferred_t item;
    item.text = text;
    item.excused_by = excused_by;
    deferred.push_back(item);
  endfunction

  function automatic void compare_stalls(epoch_book book, longint limit);
    longint expected [$];
    longint seen [$];
    string text;
    foreach (book.stalls_expected[index]) if (book.stalls_expected[index] < limit) expected.push_back(book.stalls_expected[index]);
    foreach (book.stalls_seen[index]) if (book.stalls_seen[index] < limit) seen.push_back(book.stalls_seen[index]);
    expected.sort();
    seen.sort();
    if (expected != seen) begin
      text = $sformatf("epoch %0d: key_ready stalls at cycles", book.number);
      foreach (seen[index]) text = {text, $sformatf(" %0d", seen[index] - book.start_cycle)};
      text = {text, ", expected"};
      foreach (expected[index]) text = {text, $sformatf(" %0d", expected[index] - book.start_cycle)};
      fail({text, " (cycles from the epoch start)"});
    end
  endfunction

  function automatic longint sum_below(logic [98:0] records [$], logic [63:0] prefix, int level);
    longint total = 0;
    foreach (records[index]) begin
      if (!is_marker(records[index]) && is_below(records[index][98:35], records[index][34:33], prefix, level)) begin
        total += longint'(records[index][31:0]);
      end
    end
    return total;
  endfunction

  // A saturated record carries a count of at least one
  function automatic longint saturated_count(longint conditioned);
    return conditioned < 1 ? 1 : conditioned;
  endfunction

  function automatic void expected_merge(epoch_book book, ref logic [98:0] result [$]);
    longint report;
    longint sums [LEVELS][bit [63:0]];
    logic [63:0] prefix;
    logic [63:0] ancestor;
    longint estimate;
    longint sum;
    longint conditioned;
    bit reported;

    report = effective_report(book.settings);
    for (int level = LEVELS - 1; level >= 0; level--) begin
      if (book.lower[level].first(prefix)) begin
        do begin
          if (book.lower[level][prefix] >= report) begin
            estimate = book.lower[level][prefix] > COUNT_MAX ? COUNT_MAX : book.lower[level][prefix];
            sum = sums[level].exists(prefix) ? sums[level][prefix] : 0;
            conditioned = estimate > sum ? estimate - sum : 0;
            reported = conditioned >= report || estimate == COUNT_MAX;
            if (reported) begin
              result.push_back(make_record(prefix, level, estimate == COUNT_MAX,
                                           estimate == COUNT_MAX ? saturated_count(conditioned) : conditioned));
            end
            for (int up = level - 1; up >= 0; up--) begin
              ancestor = prefix_of(prefix, up);
              if (book.count(up, ancestor) >= report) begin
                sums[up][ancestor] = add_saturating(sums[up].exists(ancestor) ? sums[up][ancestor] : 0,
                                                    reported ? estimate : sum);
                break;
              end
            end
          end
        end while (book.lower[level].next(prefix));
      end
    end
  endfunction

  function automatic bit compare_records(string label, logic [98:0] expected [$], logic [98:0] got [$]);
    int tally [string];
    string text;
    bit same = 1;
    foreach (expected[index]) begin
      text = record_text(expected[index]);
      tally[text] = tally.exists(text) ? tally[text] + 1 : 1;
    end
    foreach (got[index]) begin
      text = record_text(got[index]);
      tally[text] = tally.exists(text) ? tally[text] - 1 : -1;
    end
    foreach (tally[key]) begin
      if (tally[key] > 0) begin
        fail($sformatf("%s: missing record %s", label, key));
        same = 0;
      end else if (tally[key] < 0) begin
        fail($sformatf("%s: unexpected record %s", label, key));
        same = 0;
      end
    end
    return same;
  endfunction

  // Exact record sets are judged at once when they match, and after the loss
  // counters when they do not
  function automatic void compare_exact(string label, logic [98:0] expected [$], logic [98:0] got [$]);
    int tally [string];
    string text;
    string difference = "";
    foreach (expected[index]) begin
      text = record_text(expected[index]);
      tally[text] = tally.exists(text) ? tally[text] + 1 : 1;
    end
    foreach (got[index]) begin
      text = record_text(got[index]);
      tally[text] = tally.exists(text) ? tally[text] - 1 : -1;
    end
    foreach (tally[key]) begin
      if (tally[key] > 0) difference = {difference, "\n    missing ", key};
      else if (tally[key] < 0) difference = {difference, "\n    unexpected ", key};
    end
    if (difference != "") defer({label, ": records differ from the exact count of the traffic", difference}, loss_mask(0, got.size() == 0));
  endfunction

  function automatic void check_collision_free(epoch_book book);
    string shared;
    for (int level = 0; level < LEVELS; level++) begin
      shared = registry.shared_rows(book.lower[level]);
      if (shared != "") fail($sformatf("bench: epoch %0d traffic shares every sketch row at /%0d for%s", book.number, 16 * (level + 1), shared));
    end
  endfunction

  function automatic void finalize(epoch_book book);
    logic [98:0] data [$];
    logic [98:0] expected [$];
    bit reported [LEVELS][bit [63:0]];
    bit saturated [LEVELS][bit [63:0]];
    logic [63:0] prefix;
    longint report;
    longint lower;
    longint total;
    int level;
    string label;

    flush_fast();
    book.closed = 1;
    label = $sformatf("epoch %0d", book.number);
    if (show_records) foreach (book.records[index]) $display("  %s: %s", label, record_text(book.records[index]));

    // check the format and count every record once
    foreach (book.records[index]) begin
      logic [98:0] record = book.records[index];
      level = int'(record[34:33]);
      prefix = record[98:35];
      data.push_back(record);
      records_total++;
      if (record[32]) saturated_total++;
      if ((prefix & ~level_mask(level)) != 0) fail($sformatf("%s: record %s has bits below its level", label, record_text(record)));
      if (record[31]) fail($sformatf("%s: record %s has count bit 31 set", label, record_text(record)));
      if (reported[level].exists(prefix)) fail($sformatf("%s: record %s delivered twice", label, record_text(record)));
      reported[level][prefix] = 1;
      saturated[level][prefix] = record[32];
      if (!book.seen[level].exists(prefix)) fail($sformatf("%s: record %s names a prefix with no key in the epoch", label, record_text(record)));
    end

    // never an undercount: a record and its reported descendants cover the traffic
    foreach (data[index]) begin
      if (!data[index][32]) begin
        level = int'(data[index][34:33]);
        prefix = data[index][98:35];
        lower = book.count(level, prefix);
        if (lower > COUNT_MAX) lower = COUNT_MAX;
        total = longint'(data[index][31:0]) + sum_below(data, prefix, level);
        if (lower > total) begin
          string text = $sformatf("%s: undercount, %s with reported descendants %0d, below %0d units taken",
                                  label, record_text(data[index]), total - longint'(data[index][31:0]), lower);
          if (level == 0 || book.exact) fail(text);
          else begin
            bit [COUNTERS-1:0] mask = '0;
            mask[COUNT_SPLITS_DROPPED] = 1;
            defer(text, mask);
          end
        end
      end
    end

    if (book.settings_uncertain) begin
      note($sformatf("%s: settings changed at the epoch start, completeness not judged", label));
      return;
    end

    // every prefix the traffic makes heavy is reported
    report = effective_report(book.settings);
    if (!book.exact) begin
      for (level = 0; level < LEVELS; level++) begin
        if (book.lower[level].first(prefix)) begin
          do begin
            lower = book.lower[level][prefix];
            if (lower >= report) begin
              string text = "";
              if (lower >= COUNT_MAX && !(reported[level].exists(prefix) && saturated[level][prefix])) begin
                text = $sformatf("%s: /%0d %016h with %0d units not reported as saturated", label, 16 * (level + 1), prefix, lower);
              end else if (lower < COUNT_MAX && lower - sum_below(data, prefix, level) >= report && !reported[level].exists(prefix)) begin
                text = $sformatf("%s: /%0d %016h not reported, %0d units less %0d under reported descendants",
                                 label, 16 * (level + 1), prefix, lower, sum_below(data, prefix, level));
              end
              if (text != "") defer(text, loss_mask(level > 0, data.size() == 0));
            end
          end while (book.lower[level].next(prefix));
        end
      end
    end

    // exact epochs have one possible record set
    if (book.exact) begin
      check_collision_free(book);
      expected_merge(book, expected);
      compare_exact(label, expected, data);
    end
  endfunction

  function automatic void take_record(logic [98:0] record);
    epoch_book book;
    if (is_marker(record)) begin
      if (record[34:33] != 0 || record[98:67] != 0) fail($sformatf("marker %h has nonzero level or prefix bits", record));
      if (int'(record[66:35]) != report_epoch) begin
        fail($sformatf("marker for epoch %0d, expected epoch %0d", record[66:35], report_epoch));
      end
      if (!books.exists(report_epoch) || !books[report_epoch].paused) begin
        fail($sformatf("marker for epoch %0d before that epoch ended", report_epoch));
      end else begin
        finalize(books[report_epoch]);
      end
      report_epoch = int'(record[66:35]) + 1;
    end else begin
      if (!books.exists(report_epoch) || !books[report_epoch].paused) begin
        fail($sformatf("record %s arrived before epoch %0d ended", record_text(record), report_epoch));
      end else begin
        books[report_epoch].records.push_back(record);
      end
    end
  endfunction

  // Core clock domain: monitors and drivers

  function automatic void enter_core_reset();
    core_state = CORE_RESET;
    reset_assert_cycle = cycle;
    foreach (deferred[index]) fail({deferred[index].text, " (core reset came before a counter snapshot)"});
    deferred.delete();
    flush_fast();
    books.delete();
    current = null;
    report_epoch = 0;
    foreach (carried[level]) carried[level].delete();
    keys_total = 0;
    stalls_total = 0;
    tail_total = 0;
    epochs_paused = 0;
    records_total = 0;
    saturated_total = 0;
    foreach (counter_base[index]) counter_base[index] = 0;
    held_skip = 1;
  endfunction

  // A write is in force from the first opening edge at least 100 ns after it;
  // an opening closer to a write, or during a ring reset, is uncertain.
  function automatic settings_t settings_at(realtime opening, output bit uncertain);
    settings_t value;
    value = default_settings();
    uncertain = opening < ring_quiet_until;
    foreach (changes[index]) begin
      if (changes[index].at <= opening - SETTINGS_DELAY) value = changes[index].value;
      else if (changes[index].at <= opening) uncertain = 1;
    end
    return value;
  endfunction

  function automatic void note_settings();
    settings_change_t change;
    change.at = $realtime;
    change.value = ring_settings;
    changes.push_back(change);
    while (changes.size() > 32) void'(changes.pop_front());
  endfunction

  function automatic void start_epoch(int number);
    settings_t settings;
    bit uncertain;
    settings = settings_at($realtime, uncertain);
    current = new(number, cycle, settings, uncertain, exact_mode);
    books[number] = current;
    low_run = 0;
    epoch_late = 0;
  endfunction

  function automatic void start_pause();
    flush_fast();
    current.paused = 1;
    current.pause_cycle = cycle;
    epochs_paused++;
    if (current.exact && !current.settings_uncertain) begin
      paused_books.push_back(current);
      ->check_due;
    end
    stalls_total += current.stalls_seen.size();
    tail_total += current.tail_keys;
    for (int level = 0; level < LEVELS - 1; level++) carried[level] = current.decided[level];
  endfunction

  function automatic void watch_core();
    longint pause_length;

    // follow rst_n
    if (!rst_n) begin
      if (core_state != CORE_RESET) enter_core_reset();
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_CLEAR;
      reset_release_cycle = cycle;
      ready_late = 0;
    end

    // follow key_ready through epochs and pauses
    case (core_state)
      CORE_RESET: begin
        if (cycle - reset_assert_cycle > CORE_RESET_TAKE) begin
          if (key_ready) fail("key_ready high while the core is in reset");
          if (report_valid) fail("report_valid high while the core is in reset");
        end
      end
      CORE_CLEAR: begin
        if (key_ready) begin
          $display("[%0t] core ready %0d cycles after rst_n release", $time, cycle - reset_release_cycle);
          if (cycle - reset_release_cycle > READY_LIMIT) fail($sformatf("key_ready rose %0d cycles after rst_n release", cycle - reset_release_cycle));
          core_state = CORE_RUN;
          start_epoch(0);
        end else if (cycle - reset_release_cycle > READY_LIMIT && !ready_late) begin
          ready_late = 1;
          fail($sformatf("key_ready still low %0d cycles after rst_n release", READY_LIMIT));
        end
      end
      CORE_RUN: begin
        if (cycle < current.end_cycle || epoch_late) begin
          if (!key_ready) begin
            current.stalls_seen.push_back(cycle);
            low_run++;
            if (low_run == 24) begin
              // take a long low run as the pause, so later epochs stay aligned
              if (!epoch_late) fail($sformatf("epoch %0d paused %0d cycles early", current.number, current.end_cycle - (cycle - 23)));
              repeat (24) void'(current.stalls_seen.pop_back());
              current.end_cycle = cycle - 23;
              core_state = CORE_PAUSE;
              start_pause();
            end
          end else begin
            low_run = 0;
          end
        end else if (key_ready) begin
          fail($sformatf("epoch %0d did not pause after %0d cycles", current.number, effective_length(current.settings)));
          epoch_late = 1;
        end else begin
          core_state = CORE_PAUSE;
          start_pause();
        end
      end
      CORE_PAUSE: begin
        pause_length = cycle - current.end_cycle;
        if (key_ready) begin
          if (pause_length > longest_pause) longest_pause = pause_length;
          $display("[%0t] epoch %0d: %0d keys, %0d stalls, pause %0d cycles", $time, current.number, current.keys,
                   current.stalls_seen.size(), pause_length);
          core_state = CORE_RUN;
          start_epoch(current.number + 1);
        end else if (pause_length == PAUSE_LIMIT) begin
          fail($sformatf("epoch %0d pause longer than %0d cycles", current.number, PAUSE_LIMIT));
        end
      end
    endcase

    // keys taken in this cycle
    if (key_valid && key_ready) begin
      if (core_state == CORE_RUN) take_key(key_data, key_len);
      else if (core_state != CORE_RESET) fail("key accepted outside an epoch");
    end
    if (core_state == CORE_RUN && key_valid && cycle < current.end_cycle) begin
      offered_run++;
      current.offered++;
      if (!key_ready) current.offered_stalls++;
    end
  endfunction

  function automatic void watch_reports();
    if (core_state == CORE_RESET) begin
      held_skip = 1;
      return;
    end
    if (!held_skip && held_valid && !held_ready) begin
      if (!report_valid) fail("report_valid fell while report_ready was low");
      else if (report_data != held_data) fail($sformatf("report_data changed from %s to %s while report_ready was low",
                                                         record_text(held_data), record_text(report_data)));
    end
    if (report_valid && report_ready) begin
      if (core_state == CORE_CLEAR) fail($sformatf("record %s before the first epoch", record_text(report_data)));
      else begin
        arrived.push_back(report_data);
        ->check_due;
      end
    end
    held_valid = report_valid;
    held_ready = report_ready;
    held_data = report_data;
    held_skip = 0;
  endfunction

  // Run the epoch checks in a process of their own, woken from the clocked
  // block in the same time step. Inlined into that block, their local queues
  // would be built and freed on every clock edge.
  initial begin : epoch_checks
    epoch_book book;
    forever begin
      @(check_due);
      while (paused_books.size() > 0) begin
        book = paused_books.pop_front();
        compare_stalls(book, book.end_cycle);
      end
      while (arrived.size() > 0) take_record(arrived.pop_front());
    end
  end

  // The keys of the workload: flows under a few heavy prefixes, and random keys
  logic [63:0] flow_leaf [64];

  function automatic key_entry_t workload_key();
    key_entry_t entry;
    int choice;
    int depth;
    logic [63:0] leaf;
    entry.idle = 0;
    entry.data = {$urandom, $urandom};
    entry.length = 14'($urandom_range(1, 2047));
    choice = $urandom_range(0, 99);
    if (choice < 75) begin
      leaf = flow_leaf[$urandom_range(0, 63)];
      choice = $urandom_range(0, 99);
      depth = choice < 40 ? 3 : choice < 65 ? 2 : choice < 85 ? 1 : 0;
      entry.data = prefix_of(leaf, depth) | (entry.data & ~level_mask(depth));
    end
    return entry;
  endfunction

  function automatic bit in_tail();
    return tail_quiet && current != null && core_state == CORE_RUN && cycle + 1 + SPLIT_STALL_CYCLE >= current.end_cycle &&
           cycle + 1 < current.end_cycle;
  endfunction

  function automatic void drive_keys();
    key_entry_t entry;
    if (key_valid && key_ready) key_holding = 0;
    if (key_holding) return;
    entry.idle = 1;
    if (in_tail()) begin
      entry.idle = 1;
    end else if (stream_count > 0) begin
      entry.idle = 0;
      entry.data = stream_key;
      entry.length = stream_length;
      stream_count--;
      if (stream_count == 0) ->stream_done;
    end else if (key_queue.size() > 0) begin
      entry = key_queue.pop_front();
    end else if (stream_mode == STREAM_WORKLOAD) begin
      entry = workload_key();
    end else if (stream_mode == STREAM_BACKGROUND && $urandom_range(0, 99) < background_percent) begin
      entry.idle = 0;
      entry.data = {$urandom, $urandom};
      entry.length = 14'($urandom_range(1, 1023));
    end
    if (entry.idle) begin
      key_valid <= 1'b0;

      // Leave the last key on the pins half the time, so that a key taken
      // without key_valid would be counted twice. idle_hold keeps it there
      // on every idle cycle.
      if ($urandom_range(0, 1) == 0 && !idle_hold) begin
        key_data <= {$urandom, $urandom};
        key_len <= 14'($urandom);
      end
    end else begin
      key_valid <= 1'b1;
      key_data <= entry.data;
      key_len <= entry.length;
      key_holding = 1;
    end
  endfunction

  function automatic void drive_report_ready();
    case (ready_mode)
      READY_RANDOM: report_ready <= ($urandom_range(0, 99) < ready_percent);
      READY_LOW: report_ready <= 1'b0;
      READY_HIGH: report_ready <= 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_core();
    watch_reports();
    drive_keys();
    drive_report_ready();
  end

  // Ring clock domain: monitor and master

  typedef enum int {EXPECT_ANY, EXPECT_FRAME, EXPECT_RESPONSE} ring_kind_t;
  typedef struct {
    ring_kind_t kind;
    logic [47:0] frame;
    int tag;
  } ring_expect_t;
  typedef struct {
    logic [47:0] frame;
    int tag;
  } ring_item_t;

  longint ring_cycle = 0;
  ring_state_t ring_state = RING_RESET;
  longint ring_assert_cycle = 0;
  longint ring_release_cycle = 0;
  bit ring_late = 0;
  ring_expect_t ring_expect [longint];
  ring_item_t ring_queue [$];
  int ring_tag = 1;
  int ring_in_tag = 0;
  bit ring_done [int];
  bit ring_taken [int];
  logic [31:0] ring_result [int];
  bit ring_hold = 0;
  ring_item_t ring_hold_item;
  longint ring_frames_checked = 0;

  function automatic void apply_ring_write(logic [9:0] address, logic [31:0] data);
    case (address)
      ADDRESS_EPOCH_LENGTH: ring_settings.length = data;
      ADDRESS_SPLIT: ring_settings.split = data[30:0];
      ADDRESS_REPORT: ring_settings.report = data[30:0];
      default: return;
    endcase
    note_settings();
  endfunction

  // frame sampled at the previous ring edge, judged once ring_ready after that edge is known
  logic [47:0] sampled_frame = '0;
  int sampled_tag = 0;
  bit sampled_loose = 1;

  function automatic void judge_frame();
    ring_expect_t expect_item;
    logic [47:0] frame;
    frame = sampled_frame;
    expect_item.tag = sampled_tag;
    expect_item.frame = frame;
    if (sampled_loose || ring_state == RING_RESET && ring_cycle - ring_assert_cycle <= RING_RESET_TAKE + 1) begin
      expect_item.kind = EXPECT_ANY;
    end else if (!ring_ready) begin
      expect_item.kind = EXPECT_FRAME;
      expect_item.frame = '0;
    end else if ((frame[47:46] == OP_WRITE || frame[47:46] == OP_READ) && frame[45:42] == ring_node_id) begin
      expect_item.kind = frame[47:46] == OP_WRITE ? EXPECT_FRAME : EXPECT_RESPONSE;
      expect_item.frame = frame[47:46] == OP_WRITE ? '0 : frame;
      if (frame[47:46] == OP_WRITE) apply_ring_write(frame[41:32], frame[31:0]);
      if (sampled_tag != 0) ring_taken[sampled_tag] = 1;
      if (ring_hold && sampled_tag == ring_hold_item.tag) ring_hold = 0;
    end else begin
      expect_item.kind = EXPECT_FRAME;
    end
    if (expect_item.kind != EXPECT_ANY) ring_expect[ring_cycle + 1] = expect_item;
    if (sampled_tag != 0) ring_done[sampled_tag] = 1;
  endfunction

  function automatic void watch_ring();
    ring_expect_t expect_item;

    // follow ring_rst_n and ring_ready
    if (!ring_rst_n) begin
      if (ring_state != RING_RESET) begin
        ring_state = RING_RESET;
        ring_assert_cycle = ring_cycle;
        ring_expect.delete();
        ring_settings = default_settings();
        ring_quiet_until = 1.0e12;
      end else if (ring_cycle - ring_assert_cycle > RING_RESET_TAKE && ring_ready) begin
        fail("ring_ready high during ring reset");
      end
    end else if (ring_state == RING_RESET) begin
      ring_state = RING_WAKE;
      ring_release_cycle = ring_cycle;
      ring_late = 0;
    end
    if (ring_state == RING_WAKE) begin
      if (ring_ready) begin
        ring_state = RING_UP;
        $display("[%0t] ring_ready rose %0d ring cycles after ring_rst_n release", $time, ring_cycle - ring_release_cycle);
        ring_settings = default_settings();
        note_settings();
        ring_quiet_until = $realtime;
      end else if (ring_cycle - ring_release_cycle > RING_RELEASE_LIMIT && !ring_late) begin
        ring_late = 1;
        fail($sformatf("ring_ready still low %0d ring cycles after ring_rst_n release", RING_RELEASE_LIMIT));
      end
    end else if (ring_state == RING_UP && !ring_ready) begin
      fail("ring_ready fell without a ring reset");
    end

    // check what leaves the node
    // The node holds ring_out idle once the ring reset has passed its synchroniser.
    if (!ring_ready && ring_out != 0 && !(ring_state == RING_RESET && ring_cycle - ring_assert_cycle <= RING_RESET_TAKE)) begin
      fail($sformatf("ring_out %h not idle while ring_ready is low", ring_out));
    end
    if (ring_expect.exists(ring_cycle)) begin
      expect_item = ring_expect[ring_cycle];
      ring_expect.delete(ring_cycle);
      ring_frames_checked++;
      if (expect_item.kind == EXPECT_FRAME && ring_out != expect_item.frame) begin
        fail($sformatf("ring_out %h, expected %h", ring_out, expect_item.frame));
      end else if (expect_item.kind == EXPECT_RESPONSE) begin
        if (ring_out[47:46] != OP_RESPONSE || ring_out[45:42] != ring_node_id || ring_out[41:32] != expect_item.frame[41:32]) begin
          fail($sformatf("ring_out %h, expected a read response for address %h", ring_out, expect_item.frame[41:32]));
        end
        ring_result[expect_item.tag] = ring_out[31:0];
      end
    end

    // judge the frame of the previous edge, keep the one of this edge
    judge_frame();
    sampled_frame = ring_in;
    sampled_tag = ring_in_tag;
    sampled_loose = ring_state == RING_RESET;
  endfunction

  function automatic void drive_ring();
    ring_item_t item;
    if (ring_hold) begin
      ring_in <= ring_hold_item.frame;
      ring_in_tag = ring_hold_item.tag;
    end else if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in <= item.frame;
      ring_in_tag = item.tag;
    end else begin
      ring_in <= '0;
      ring_in_tag = 0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    watch_ring();
    drive_ring();
  end

  function automatic int ring_send(logic [47:0] frame);
    ring_item_t item;
    item.frame = frame;
    item.tag = ring_tag++;
    ring_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic master_write(logic [9:0] address, logic [31:0] data);
    int tag;
    tag = ring_send({OP_WRITE, ring_node_id, address, data});
    while (!ring_done.exists(tag)) @(posedge ring_clk);
    ring_done.delete(tag);
    if (!ring_taken.exists(tag)) fail($sformatf("ring write to %h sent while ring_ready was low", address));
    ring_taken.delete(tag);
  endtask

  task automatic master_read(logic [9:0] address, output logic [31:0] data);
    int tag;
    int waited = 0;
    tag = ring_send({OP_READ, ring_node_id, address, 32'd0});
    while (!ring_result.exists(tag) && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_done.delete(tag);
    ring_taken.delete(tag);
    if (!ring_result.exists(tag)) begin
      fail($sformatf("no ring response to a read of %h", address));
      data = '0;
    end else begin
      data = ring_result[tag];
      ring_result.delete(tag);
    end
  endtask

  // Ring transactions run in one process, so that their code exists once
  typedef enum int {REQUEST_WRITE, REQUEST_READ, REQUEST_SNAPSHOT, REQUEST_TRANSFER} request_kind_t;
  typedef struct {
    request_kind_t kind;
    logic [9:0] address;
    logic [31:0] data;
    int id;
  } ring_request_t;
  ring_request_t ring_requests [$];
  int request_next = 1;
  bit request_done [int];
  logic [31:0] request_value [int];
  longint snapshot_values [COUNTERS];

  initial begin : ring_master
    ring_request_t request;
    logic [31:0] value;
    logic [31:0] status;
    int tries;
    forever begin
      while (ring_requests.size() == 0) @(posedge ring_clk);
      request = ring_requests.pop_front();
      value = '0;
      case (request.kind)
        REQUEST_WRITE: master_write(request.address, request.data);
        REQUEST_READ: master_read(request.address, value);

        // snapshot: request it, wait for STATUS bit 1, read the nine counters
        REQUEST_SNAPSHOT: begin
          master_write(ADDRESS_SNAPSHOT, 32'd1);
          tries = 0;
          do begin
            master_read(ADDRESS_STATUS, status);
            tries++;
          end while (!status[1] && tries < 100);
          if (!status[1]) fail("counter snapshot not valid after 100 status reads");
          for (int index = 0; index < COUNTERS; index++) begin
            master_read(ADDRESS_COUNTER + 10'(index), value);
            snapshot_values[index] = longint'(value);
          end
        end

        // transfer: wait until STATUS bit 0 shows no transfer waiting
        REQUEST_TRANSFER: begin
          repeat (16) @(posedge ring_clk);
          tries = 0;
          do begin
            master_read(ADDRESS_STATUS, status);
            tries++;
          end while (status[0] && tries < 100);
          if (status[0]) fail("configuration transfer still in progress after 100 status reads");
        end
      endcase
      request_value[request.id] = value;
      request_done[request.id] = 1;
    end
  end

  task automatic ring_call(request_kind_t kind, logic [9:0] address, logic [31:0] data, output logic [31:0] value);
    ring_request_t request;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.id = request_next++;
    ring_requests.push_back(request);
    while (!request_done.exists(request.id)) @(posedge ring_clk);
    value = request_value[request.id];
    request_done.delete(request.id);
    request_value.delete(request.id);
  endtask

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_call(REQUEST_WRITE, address, data, unused);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [31:0] data);
    ring_call(REQUEST_READ, address, 32'd0, data);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // Test steps

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_epoch(int number);
    while (!(core_state == CORE_RUN && current != null && current.number >= number)) @(posedge clk);
  endtask

  task automatic wait_pause(int number);
    while (!(current != null && (current.number > number || (current.number == number && current.paused)))) @(posedge clk);
  endtask

  task automatic wait_marker(int number);
    while (report_epoch <= number) @(posedge clk);
  endtask

  task automatic drain_keys();
    while (key_queue.size() > 0 || key_holding || stream_count > 0) @(posedge clk);
  endtask

  function automatic void push_key(logic [63:0] data, int units);
    key_entry_t entry;
    entry.idle = 0;
    entry.data = data;
    entry.length = units >= 256 ? 14'd16383 : 14'(units * 64);
    key_queue.push_back(entry);
  endfunction

  function automatic void push_idle(int count);
    key_entry_t entry;
    entry.idle = 1;
    entry.data = '0;
    entry.length = '0;
    repeat (count) key_queue.push_back(entry);
  endfunction

  function automatic void push_keys(logic [63:0] data, int units, int count);
    repeat (count) push_key(data, units);
  endfunction

  task automatic wait_transfer();
    logic [31:0] unused;
    ring_call(REQUEST_TRANSFER, 10'd0, 32'd0, unused);
  endtask

  task automatic write_settings(settings_t value, bit confirm);
    ring_write(ADDRESS_EPOCH_LENGTH, value.length);
    ring_write(ADDRESS_SPLIT, {1'b0, value.split});
    ring_write(ADDRESS_REPORT, {1'b0, value.report});
    if (confirm) wait_transfer();
  endtask

  function automatic settings_t make_settings(longint length, longint split, longint report);
    settings_t value;
    value.length = 32'(length);
    value.split = 31'(split);
    value.report = 31'(report);
    return value;
  endfunction

  task automatic take_snapshot(output longint values [COUNTERS]);
    logic [31:0] unused;
    ring_call(REQUEST_SNAPSHOT, 10'd0, 32'd0, unused);
    values = snapshot_values;
  endtask

  task automatic resolve_deferred();
    longint values [COUNTERS];
    bit excused;
    take_snapshot(values);
    foreach (deferred[index]) begin
      excused = 0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (deferred[index].excused_by[counter] && values[counter] > counter_base[counter]) excused = 1;
      end
      if (excused) note({deferred[index].text, " (allowed: a loss, drop or dropped split was counted)"});
      else fail(deferred[index].text);
    end
    $display("counters since the last snapshot: splits dropped %0d, list losses %0d, requests dropped %0d, reports dropped %0d",
             values[COUNT_SPLITS_DROPPED] - counter_base[COUNT_SPLITS_DROPPED],
             values[COUNT_LIST_LOSSES] - counter_base[COUNT_LIST_LOSSES],
             values[COUNT_REQUESTS_DROPPED] - counter_base[COUNT_REQUESTS_DROPPED],
             values[COUNT_REPORTS_DROPPED] - counter_base[COUNT_REPORTS_DROPPED]);
    counter_base = values;
    deferred.delete();
  endtask

  // Hold keys back long enough for every split to land, then compare the
  // counters with what the ports showed.
  task automatic check_counters(output longint values [COUNTERS]);
    longint stalls;
    longint tail;
    stream_mode = STREAM_OFF;
    drain_keys();
    if (current != null && (core_state != CORE_RUN || current.end_cycle - cycle < 1500)) begin
      wait_epoch(current.number + 1);
    end
    wait_cycles(40);
    take_snapshot(values);
    stalls = stalls_total + current.stalls_seen.size();
    tail = tail_total + current.tail_keys;
    $display("counters: keys %0d, splits %0d, epochs %0d, reports %0d, saturated %0d", values[COUNT_KEYS],
             values[COUNT_SPLITS], values[COUNT_EPOCHS], values[COUNT_REPORTS], values[COUNT_SATURATED]);
    if (values[COUNT_KEYS] != keys_total) fail($sformatf("key counter %0d, %0d keys accepted", values[COUNT_KEYS], keys_total));
    if (values[COUNT_SPLITS] < stalls) fail($sformatf("%0d key_ready stalls but %0d splits counted", stalls, values[COUNT_SPLITS]));
    if (values[COUNT_SPLITS] > stalls + tail) fail($sformatf("%0d splits counted but only %0d key_ready stalls", values[COUNT_SPLITS], stalls));
    if (values[COUNT_EPOCHS] != epochs_paused) fail($sformatf("epoch counter %0d, %0d epochs ended", values[COUNT_EPOCHS], epochs_paused));
    if (values[COUNT_REPORTS] < records_total) fail($sformatf("report counter %0d, %0d records delivered", values[COUNT_REPORTS], records_total));
    if (values[COUNT_SATURATED] < saturated_total) fail($sformatf("saturated counter %0d, %0d saturated records delivered",
                                                                  values[COUNT_SATURATED], saturated_total));
    if (deferred.size() > 0) resolve_deferred();
  endtask

  // Both resets from power-up; registers are written while the core is still in reset
  task automatic bring_up(settings_t value);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_RESET_CLOCKS * RING_PERIOD + 3.1);
    ring_rst_n = 1'b1;
    while (!ring_ready) @(posedge ring_clk);
    write_settings(value, 0);
    @(posedge clk);
    #(core_period * 0.3);
    rst_n = 1'b1;
    wait_epoch(0);
  endtask

  // Prefix choice

  prefix_registry registry = new;

  function automatic void forget_prefixes();
    registry.forget();
  endfunction

  function automatic logic [63:0] checked_prefix(logic [63:0] value);
    if (value == 0) fail("bench: no free prefix found");
    return value;
  endfunction

  function automatic logic [63:0] pick_prefix(int level, logic [63:0] parent);
    return checked_prefix(registry.pick(level, parent));
  endfunction

  function automatic logic [63:0] pick_spread_prefix(int level, logic [63:0] parent);
    return checked_prefix(registry.pick_spread(level, parent));
  endfunction

  // Runs

  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none
  endtask

  function automatic void flush_keys();
    key_queue.delete();
    stream_count = 0;
    stream_mode = STREAM_OFF;
    key_holding = 0;
  endfunction

  function automatic int find_key(logic [63:0] data, int occurrence);
    int seen = 0;
    foreach (log_data[index]) begin
      if (log_data[index] == data) begin
        if (seen == occurrence) return index;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic longint key_cycle(logic [63:0] data, int occurrence);
    int index = find_key(data, occurrence);
    if (index < 0) begin
      fail($sformatf("bench: key %016h number %0d not in the key log", data, occurrence));
      return 0;
    end
    return log_cycle[index];
  endfunction

  function automatic bit has_record(epoch_book book, logic [63:0] prefix, int level);
    foreach (book.records[index]) begin
      if (!is_marker(book.records[index]) && book.records[index][98:35] == prefix && book.records[index][34:33] == level) return 1;
    end
    return 0;
  endfunction

  function automatic longint record_count(epoch_book book, logic [63:0] prefix, int level);
    foreach (book.records[index]) begin
      if (!is_marker(book.records[index]) && book.records[index][98:35] == prefix && book.records[index][34:33] == level) begin
        return longint'(book.records[index][31:0]);
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] random_below(logic [63:0] prefix, int level);
    logic [63:0] low = {$urandom, $urandom};
    return prefix_of(prefix, level) | (low & ~level_mask(level));
  endfunction



  function automatic logic [63:0] pick_chain(output logic [63:0] chain [LEVELS]);
    chain[0] = pick_prefix(0, '0);
    for (int level = 1; level < LEVELS; level++) chain[level] = pick_prefix(level, chain[level - 1]);
    return chain[LEVELS - 1];
  endfunction

  // directed: cases written by the reference model

  logic [95:0] stim_words [0:262143];
  logic [99:0] expect_words [0:65535];
  logic [31:0] count_word [0:0];

  task automatic run_directed();
    int cases;
    int fd;
    string name;
    logic [95:0] word;
    logic [99:0] entry;
    int markers;
    int line;
    int marker_number [$];
    logic [98:0] group [$];
    logic [98:0] expected_groups [int][$];
    bit first_key;

    fd = $fopen("tests/cases/directed_count.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/directed_count.hex is missing, no directed case was run");
      return;
    end
    $fclose(fd);
    count_word[0] = '0;
    $readmemh("tests/cases/directed_count.hex", count_word);
    cases = int'(count_word[0]);
    if (cases == 0) fail("directed_count.hex names no case");
    $display("directed: %0d cases", cases);

    for (int number = 0; number < cases; number++) begin
      name = $sformatf("tests/cases/directed_%02d", number);
      foreach (stim_words[index]) stim_words[index] = {2'd3, 94'd0};
      foreach (expect_words[index]) expect_words[index] = '0;
      fd = $fopen({name, ".stim.hex"}, "r");
      if (fd == 0) begin
        fail({name, ".stim.hex is missing"});
        continue;
      end
      $fclose(fd);
      $readmemh({name, ".stim.hex"}, stim_words);
      fd = $fopen({name, ".expect.hex"}, "r");
      if (fd == 0) begin
        fail({name, ".expect.hex is missing"});
        continue;
      end
      $fclose(fd);
      $readmemh({name, ".expect.hex"}, expect_words);

      // group the expected records by the marker that closes them
      markers = 0;
      marker_number.delete();
      group.delete();
      expected_groups.delete();
      for (line = 0; line < 65536 && expect_words[line] != 0; line++) begin
        entry = expect_words[line];
        if (is_marker(entry[98:0])) begin
          marker_number.push_back(int'(entry[66:35]));
          expected_groups[int'(entry[66:35])] = group;
          group.delete();
          markers++;
        end else begin
          group.push_back(entry[98:0]);
        end
      end
      if (group.size() > 0) fail($sformatf("%s: %0d expected records after the last marker", name, group.size()));
      $display("directed: case %0d, %0d markers expected", number, markers);

      // reset both domains, write the leading registers with the core in reset
      flush_keys();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RING_RESET_CLOCKS * RING_PERIOD + 3.1);
      ring_rst_n = 1'b1;
      while (!ring_ready) @(posedge ring_clk);
      line = 0;
      while (stim_words[line][95:94] == 2'd1) begin
        ring_write(stim_words[line][41:32], stim_words[line][31:0]);
        line++;
      end
      @(posedge clk);
      #(core_period * 0.3);
      rst_n = 1'b1;
      wait_epoch(0);

      // play the case
      for (; line < 262144; line++) begin
        word = stim_words[line];
        if (word[95:94] == 2'd3) break;
        case (word[95:94])
          2'd0: begin
            key_entry_t key;
            key.idle = 0;
            key.length = word[77:64];
            key.data = word[63:0];
            key_queue.push_back(key);
            while (key_queue.size() > 64) @(posedge clk);
          end
          2'd1: begin
            drain_keys();
            ring_write(word[41:32], word[31:0]);
            if (core_state != CORE_RESET && core_state != CORE_CLEAR) wait_transfer();
          end
          2'd2: begin
            int number_now;
            drain_keys();
            number_now = current.number;
            wait_epoch(number_now + 1);
          end
        endcase
      end
      drain_keys();

      // collect every expected marker, then compare epoch by epoch
      if (markers > 0) wait_marker(marker_number[markers - 1]);
      foreach (marker_number[index]) begin
        int epoch = marker_number[index];
        if (!books.exists(epoch)) fail($sformatf("%s: epoch %0d has no book", name, epoch));
        else if (compare_records($sformatf("%s epoch %0d", name, epoch), expected_groups[epoch], books[epoch].records)) begin
          $display("directed: case %0d epoch %0d, %0d records as expected", number, epoch, expected_groups[epoch].size());
        end
      end
      resolve_deferred();
    end
  endtask

  // collisions: a prefix lifted over both thresholds by other prefixes

  task automatic run_collisions();
    logic [63:0] lifted;
    logic [63:0] sibling;
    logic [63:0] child;
    logic [63:0] grandchild;
    logic [63:0] sibling_deep;
    logic [63:0] partner [ROWS];
    logic [63:0] partner_deep [ROWS];
    logic [98:0] expected [$];
    longint stalls [$];
    longint seen [$];

    forget_prefixes();
    lifted = pick_prefix(0, '0);
    sibling = pick_prefix(1, lifted);
    child = pick_prefix(1, lifted);
    for (int row = 0; row < ROWS; row++) partner[row] = checked_prefix(registry.pick_row_partner(0, '0, lifted, row));
    log_keys = 1;
    bring_up(make_settings(4096, 100, 100));

    // epoch 0 at /16: 98 + 1 own units, four partners add 5 each in one row apiece
    $display("collisions: /16 %016h lifted by four row partners", lifted);
    push_key(sibling, 98);
    push_idle(3);
    for (int row = 0; row < ROWS; row++) push_key(partner[row], 5);
    push_idle(3);
    push_key(sibling, 1);
    push_idle(30);
    push_key(child, 60);
    push_idle(2);
    push_key(child, 60);
    drain_keys();
    stalls.push_back(key_cycle(sibling, 1) + SPLIT_STALL_CYCLE);
    stalls.push_back(key_cycle(child, 1) + SPLIT_STALL_CYCLE);
    wait_pause(0);
    seen = books[0].stalls_seen;
    if (seen != stalls) fail($sformatf("collisions: epoch 0 stalls at %p, expected %p", seen, stalls));
    wait_marker(0);
    expected.push_back(make_record(lifted, 0, 0, 104));
    expected.push_back(make_record(child, 1, 0, 120));
    if (compare_records("collisions epoch 0", expected, books[0].records)) begin
      $display("collisions: /16 expanded and reported with 104 units from 99 of its own");
    end

    // epoch 1 at /32 under the same /16, now valid but stale in the table
    grandchild = pick_prefix(1, lifted);
    sibling_deep = pick_prefix(2, grandchild);
    child = pick_prefix(2, grandchild);
    for (int row = 0; row < ROWS; row++) partner_deep[row] = checked_prefix(registry.pick_row_partner(1, lifted, grandchild, row));
    log_cycle.delete();
    log_data.delete();
    stalls.delete();
    seen.delete();
    $display("collisions: /32 %016h lifted by four row partners", grandchild);
    push_key(sibling_deep, 98);
    push_idle(3);
    for (int row = 0; row < ROWS; row++) push_key(partner_deep[row], 5);
    push_idle(3);
    push_key(sibling_deep, 1);
    push_idle(30);
    push_key(child, 60);
    push_idle(2);
    push_key(child, 60);
    drain_keys();
    stalls.push_back(key_cycle(partner_deep[0], 0) + SPLIT_STALL_CYCLE);
    stalls.push_back(key_cycle(sibling_deep, 1) + SPLIT_STALL_CYCLE);
    stalls.push_back(key_cycle(child, 1) + SPLIT_STALL_CYCLE);
    wait_pause(1);
    seen = books[1].stalls_seen;
    if (seen != stalls) fail($sformatf("collisions: epoch 1 stalls at %p, expected %p", seen, stalls));
    wait_marker(1);
    expected.delete();
    expected.push_back(make_record(grandchild, 1, 0, 104));
    expected.push_back(make_record(child, 2, 0, 120));
    if (compare_records("collisions epoch 1", expected, books[1].records)) begin
      $display("collisions: /32 expanded and reported with 104 units from 99 of its own");
    end
    log_keys = 0;
    begin
      longint values [COUNTERS];
      check_counters(values);
    end
    run_row_paths();
    run_leaf_row_paths();
    run_held_pins();
  endtask

  // row paths: each row alone sets the estimate of some /16s
  // Three partners lift the other rows of each prefix by one unit, so any
  // error of its own row shows in its record. Each row has one prefix per
  // source of the old count: back to back (result stage), every other cycle
  // (written stage) and every fourth cycle (bank read), so that every carry
  // of a prefix passes through one adder. A prefix in the other bank of the
  // same word must stay apart. The split threshold lies above 2^30.

  localparam int PATHS = 3;
  localparam int PATH_ROUNDS = 700;

  function automatic int path_units();
    return $urandom_range(129, 256);
  endfunction

  task automatic run_row_paths();
    logic [63:0] own [ROWS][PATHS];
    logic [63:0] partner [ROWS][PATHS][ROWS];
    logic [63:0] other_bank [ROWS];
    logic [98:0] expected [$];
    longint values [COUNTERS];

    forget_prefixes();
    exact_mode = 1;
    for (int row = 0; row < ROWS; row++) for (int path = 0; path < PATHS - 1; path++) own[row][path] = pick_prefix(0, '0);

    // draw the last path's prefix again while its other-bank entry is taken
    for (int row = 0; row < ROWS; row++) begin
      other_bank[row] = '0;
      for (int tries = 0; tries < 64 && other_bank[row] == 0; tries++) begin
        own[row][PATHS-1] = pick_prefix(0, '0);
        other_bank[row] = registry.pick_bank_partner(0, '0, own[row][PATHS-1], row);
      end
      void'(checked_prefix(other_bank[row]));
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) begin
        for (int shared = 0; shared < ROWS; shared++) begin
          if (shared != row) partner[row][path][shared] = checked_prefix(registry.pick_row_partner(0, '0, own[row][path], shared));
        end
      end
    end
    bring_up(make_settings(PATH_ROUNDS * 96 + 2048, 64'h4000_0200, 1000));

    // lift the shared rows, then fill the other banks
    $display("row paths: twelve /16s, each alone in one row");
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) begin
        for (int shared = 0; shared < ROWS; shared++) if (shared != row) push_key(partner[row][path][shared], 1);
      end
    end
    for (int row = 0; row < ROWS; row++) push_key(other_bank[row], 200);

    // run each prefix through its own source of the old count
    for (int round = 0; round < PATH_ROUNDS; round++) begin
      for (int row = 0; row < ROWS; row++) repeat (8) push_key(own[row][0], path_units());
      for (int pair = 0; pair < ROWS; pair += 2) begin
        repeat (8) begin
          push_key(own[pair][1], path_units());
          push_key(own[pair + 1][1], path_units());
        end
      end
      repeat (8) for (int row = 0; row < ROWS; row++) push_key(own[row][2], path_units());
      while (key_queue.size() > 256) @(posedge clk);
    end
    drain_keys();
    if (current.number != 0) fail("bench: row path traffic ran past epoch 0");
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) expected.push_back(make_record(own[row][path], 0, 0, book_count(current, 0, own[row][path])));
    end
    $display("row paths: /16 counts from %0d to %0d", book_count(current, 0, own[0][0]), book_count(current, 0, own[ROWS-1][PATHS-1]));

    wait_marker(0);
    if (compare_records("row paths", expected, books[0].records)) begin
      $display("row paths: every row's count reported as taken");
    end
    exact_mode = 0;
    check_counters(values);
  endtask

  // row paths at /64: the same traffic through the rows of the /64 slice
  // The /16, /32 and /48 of one chain are expanded in epoch 0 with a split
  // threshold of one unit, and the twelve /64s under its /48 run in epoch 1,
  // whose split threshold lies above 2^30. Each /64 runs past 2^23 units, so
  // that its carries reach the upper groups of its row's incrementer.

  localparam int LEAF_PATH_ROUNDS = 5600;

  task automatic run_leaf_row_paths();
    logic [63:0] chain [LEVELS];
    logic [63:0] own [ROWS][PATHS];
    logic [63:0] partner [ROWS][PATHS][ROWS];
    logic [63:0] other_bank [ROWS];
    longint values [COUNTERS];
    longint taken;
    int wrong;

    forget_prefixes();
    exact_mode = 1;
    void'(pick_chain(chain));
    for (int row = 0; row < ROWS; row++) for (int path = 0; path < PATHS - 1; path++) own[row][path] = pick_prefix(3, chain[2]);

    // draw the last path's prefix again while its other-bank entry is taken
    for (int row = 0; row < ROWS; row++) begin
      other_bank[row] = '0;
      for (int tries = 0; tries < 64 && other_bank[row] == 0; tries++) begin
        own[row][PATHS-1] = pick_prefix(3, chain[2]);
        other_bank[row] = registry.pick_bank_partner(3, chain[2], own[row][PATHS-1], row);
      end
      void'(checked_prefix(other_bank[row]));
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) begin
        for (int shared = 0; shared < ROWS; shared++) begin
          if (shared != row) partner[row][path][shared] = checked_prefix(registry.pick_row_partner(3, chain[2], own[row][path], shared));
        end
      end
    end

    // expand the chain down to /48, one level per key
    bring_up(make_settings(4096, 1, 64'h4000_0200));
    repeat (3) begin
      push_key(chain[3], 1);
      push_idle(69);
    end
    drain_keys();
    write_settings(make_settings(LEAF_PATH_ROUNDS * 96 + 2048, 64'h4000_0200, 1000), 1);
    wait_epoch(1);

    // lift the shared rows, fill the other banks, and run each prefix
    // through its own source of the old count
    $display("row paths: twelve /64s under /48 %016h, each alone in one row", chain[2]);
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) begin
        for (int shared = 0; shared < ROWS; shared++) if (shared != row) push_key(partner[row][path][shared], 1);
      end
    end
    for (int row = 0; row < ROWS; row++) push_key(other_bank[row], 200);
    for (int round = 0; round < LEAF_PATH_ROUNDS; round++) begin
      for (int row = 0; row < ROWS; row++) repeat (8) push_key(own[row][0], path_units());
      for (int pair = 0; pair < ROWS; pair += 2) begin
        repeat (8) begin
          push_key(own[pair][1], path_units());
          push_key(own[pair + 1][1], path_units());
        end
      end
      repeat (8) for (int row = 0; row < ROWS; row++) push_key(own[row][2], path_units());
      while (key_queue.size() > 256) @(posedge clk);
    end
    drain_keys();
    if (current.number != 1) fail("bench: /64 row path traffic ran past epoch 1");
    wait_marker(1);

    // every /64 reported with exactly the units it took
    wrong = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int path = 0; path < PATHS; path++) begin
        taken = book_count(books[1], 3, own[row][path]);
        if (!has_record(books[1], own[row][path], 3)) begin
          fail($sformatf("row paths: /64 %016h of row %0d not reported", own[row][path], row));
          wrong++;
        end else if (record_count(books[1], own[row][path], 3) != taken) begin
          fail($sformatf("row paths: /64 %016h of row %0d reported with %0d units, took %0d", own[row][path], row,
                         record_count(books[1], own[row][path], 3), taken));
          wrong++;
        end
      end
    end
    $display("row paths: /64 counts from %0d to %0d, %0d of twelve wrong", book_count(books[1], 3, own[0][0]),
             book_count(books[1], 3, own[ROWS-1][PATHS-1]), wrong);
    exact_mode = 0;
    check_counters(values);
  endtask

  // held pins: a key left on the pins while key_valid is low
  // A lookup that finds every level open while no key is taken must not
  // update the /64 slice. The table sweep at the epoch end reads the tables
  // with the held key still on the pins, and at its first address finds the
  // chain of the held key, which takes way 0 at address 0 of every table.
  // The merge has not queried yet, so such an update would land on the
  // prefix of the last query of the epoch before: a /16 whose /64 key is the
  // /16 itself, reported at /64 in the next epoch.

  task automatic run_held_pins();
    logic [63:0] chain [LEVELS];
    logic [63:0] leaf;
    logic [63:0] quiet;
    longint count;
    longint values [COUNTERS];

    forget_prefixes();
    exact_mode = 1;
    chain[0] = checked_prefix(registry.pick_table_address(0, '0, 0, 8'd0));
    for (int level = 1; level < LEVELS - 1; level++) chain[level] = checked_prefix(registry.pick_table_address(level, chain[level - 1], 0, 8'd0));
    leaf = pick_prefix(LEVELS - 1, chain[LEVELS - 2]);
    for (int tries = 0; tries < 100; tries++) begin
      quiet = pick_prefix(0, '0);
      if (registry.free(1, quiet) && registry.free(2, quiet) && registry.free(3, quiet)) break;
    end
    for (int level = 1; level < LEVELS; level++) registry.claim(level, quiet);
    bring_up(make_settings(4096, 100, 1000));
    idle_hold = 1;

    // epoch 0: open the held chain below the report threshold, then make the
    // quiet /16 the only /16 candidate
    $display("held pins: chain %016h at table address 0, /16 %016h queried last", leaf, quiet);
    push_keys(leaf, 10, 75);
    push_idle(5);
    push_keys(quiet, 250, 20);
    drain_keys();
    wait_epoch(1);

    // epoch 1: count the quiet key at /64, then leave the chain's key on the pins
    push_keys(quiet, 250, 20);
    push_key(leaf, 10);
    drain_keys();
    count = book_count(current, 3, quiet);
    if (count == 0) fail("bench: held pins traffic never reached /64");

    wait_marker(1);
    idle_hold = 0;
    if (!has_record(books[0], quiet, 0)) fail("bench: held pins /16 not reported in epoch 0");
    if (record_count(books[1], quiet, 3) != count) begin
      fail($sformatf("held pins: /64 %016h reported with %0d units, %0d taken", quiet, record_count(books[1], quiet, 3), count));
    end else begin
      $display("held pins: /64 reported with the %0d units taken", count);
    end
    exact_mode = 0;
    check_counters(values);
  endtask

  // splits: the split window and one stall per split

  task automatic run_splits();
    logic [63:0] parent;
    logic [63:0] early;
    logic [63:0] children [24];
    logic [63:0] chain [LEVELS];
    logic [63:0] leaf;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] pair_first [2];
    logic [63:0] pair_second [2];
    logic [63:0] first_child [2];
    logic [63:0] second_child [2];
    longint flagged;
    longint window;
    longint accepted;
    longint count;
    longint values [COUNTERS];
    bit order_good;

    forget_prefixes();
    exact_mode = 1;
    parent = pick_prefix(0, '0);
    early = pick_prefix(1, parent);
    foreach (children[index]) children[index] = pick_prefix(1, parent);
    log_keys = 1;

    // A report threshold of 6 units flags each /32 on its last key only.
    bring_up(make_settings(4096, 1000, 6));

    // epoch 0: cross the /16 split threshold, then one new /32 per cycle
    push_idle(10);
    push_keys(early, 250, 4);
    foreach (children[index]) push_key(children[index], 1);
    push_idle(40);
    for (int round = 0; round < 3; round++) begin
      foreach (children[index]) begin
        push_key(children[index], 2);
        push_idle(7);
      end
    end
    drain_keys();
    flagged = key_cycle(early, 3);

    // epoch 1: a chain split level by level, two /16s flagged on adjacent
    // cycles, and the stale /16 of epoch 0 refreshed
    first = pick_prefix(0, '0);
    second = pick_prefix(0, '0);
    leaf = pick_chain(chain);
    wait_epoch(1);
    push_keys(leaf, 250, 40);
    push_idle(20);
    push_keys(first, 250, 3);
    push_keys(second, 250, 3);
    push_key(first, 250);
    push_key(second, 250);
    push_idle(20);
    push_keys(early, 250, 5);
    drain_keys();

    // epoch 2: two pairs of /16s whose first table ways share an address,
    // flagged one and six cycles apart, within one split window
    for (int pair = 0; pair < 2; pair++) begin
      pair_first[pair] = pick_prefix(0, '0);
      pair_second[pair] = checked_prefix(registry.pick_table_partner(pair_first[pair]));
      first_child[pair] = pick_prefix(1, pair_first[pair]);
      second_child[pair] = pick_prefix(1, pair_second[pair]);
    end
    wait_epoch(2);
    for (int pair = 0; pair < 2; pair++) begin
      push_keys(pair_first[pair], 250, 3);
      push_keys(pair_second[pair], 250, 3);
      push_key(pair_first[pair], 250);
      if (pair == 1) push_idle(5);
      push_key(pair_second[pair], 250);
      push_idle(30);
      push_keys(first_child[pair], 250, 4);
      push_idle(8);
      push_keys(second_child[pair], 250, 4);
      push_idle(20);
    end
    drain_keys();
    exact_mode = 0;

    // read the window from the counts of the /32s of epoch 0
    wait_marker(0);
    window = -1;
    order_good = 1;
    foreach (children[index]) begin
      accepted = key_cycle(children[index], 0) - flagged;
      count = record_count(books[0], children[index], 1);
      if (count == 7 && window < 0) window = accepted;
      if (count == 7 && accepted < SPLIT_WINDOW) order_good = 0;
      if (count == 6 && accepted >= SPLIT_WINDOW) order_good = 0;
      if (count != 6 && count != 7) fail($sformatf("splits: /32 %016h reported with %0d units, expected 6 or 7", children[index], count));
    end
    $display("splits: split window %0d cycles, the first key to reach the new /32 was taken %0d cycles after the flagged key",
             window, window);
    if (window != SPLIT_WINDOW || !order_good) fail($sformatf("splits: split window %0d cycles, specified %0d", window, SPLIT_WINDOW));
    wait_marker(2);
    $display("splits: stalls per epoch %0d, %0d, %0d as predicted from the keys", books[0].stalls_seen.size(),
             books[1].stalls_seen.size(), books[2].stalls_seen.size());
    for (int pair = 0; pair < 2; pair++) begin
      if (!has_record(books[2], first_child[pair], 1) || !has_record(books[2], second_child[pair], 1)) begin
        fail($sformatf("splits: pair %0d sharing a table way did not both expand", pair));
      end
    end
    log_keys = 0;
    check_counters(values);
  endtask

  // replacing split: a /32 split that takes the stale table word of another
  // In epoch 0 the /32 `first` is expanded into way 0 and its /48 is listed.
  // In epoch 1 `first` is stale, and its /48 is taken again under its word.
  // `blocker` then takes way 1 of the set that `second` shares with `first`
  // in way 0, so that the split of `second` writes over the word of `first`.
  // The /48 of `second` with the low bits of the /48 of `first` has a name
  // that the filter must have removed with that split.

  task automatic run_replacing_split();
    logic [63:0] parent;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] blocker;
    logic [63:0] filler;
    logic [63:0] first_child;
    logic [63:0] second_child;
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;

    // pick the /32s by their table addresses at level 1
    forget_prefixes();
    exact_mode = 1;
    parent = pick_prefix(0, '0);
    first = pick_prefix(1, parent);
    second = checked_prefix(registry.pick_table_mate(1, parent, first, 0));
    blocker = checked_prefix(registry.pick_table_mate(1, parent, second, 1));
    filler = checked_prefix(registry.pick_table_mate(1, parent, blocker, 0));
    first_child = checked_prefix(registry.pick_twin(2, first, second, second_child));
    $display("replacing split: /32s %016h and %016h share way 0 address %02h, %016h and %016h way 0 address %02h",
             first, second, table_hash(2, first), blocker, filler, table_hash(2, blocker));
    bring_up(make_settings(4096, 1000, 300));
    take_snapshot(earlier);

    // epoch 0: expand the /16, then `first` and `filler` into way 0
    push_keys(first_child, 256, 4);
    push_idle(20);
    push_keys(first_child, 256, 4);
    push_idle(20);
    push_keys(filler, 256, 4);
    push_idle(20);
    push_keys(first_child, 256, 2);
    drain_keys();

    // epoch 1: refresh the /16, split `blocker` into way 1 beside the stale
    // `filler`, then `second` over the stale word of `first`
    wait_epoch(1);
    push_keys(first_child, 256, 2);
    push_idle(20);
    push_keys(blocker, 256, 4);
    push_idle(20);
    push_keys(second, 256, 4);
    drain_keys();

    // Drop `first` from the key model's tables once the split has landed,
    // because the model keeps every entry written in the epoch before.
    wait_cycles(SPLIT_WINDOW + 1);
    carried[1].delete(first);
    push_key(first_child, 256);
    push_idle(20);
    push_keys(second_child, 256, 2);
    drain_keys();
    exact_mode = 0;
    wait_marker(1);
    take_snapshot(later);

    // both /48s reported, each taken under its parent's word
    for (int epoch = 0; epoch < 2; epoch++) begin
      count = record_count(books[epoch], first_child, 2);
      if (count != 512) fail($sformatf("replacing split: /48 %016h of epoch %0d reported with %0d units, expected 512", first_child, epoch, count));
    end
    count = record_count(books[1], second_child, 2);
    if (count != 512) begin
      fail($sformatf("replacing split: /48 %016h, under /32 %016h that took the stale word of /32 %016h, reported with %0d units, expected 512",
                     second_child, second, first, count));
    end
    $display("replacing split: /48s %016h and %016h reported in epoch 1 with %0d and %0d units", first_child, second_child,
             record_count(books[1], first_child, 2), record_count(books[1], second_child, 2));

    // three splits in each epoch, none dropped, and no request lost
    if (books[0].stalls_seen.size() != 3 || books[1].stalls_seen.size() != 3) begin
      fail($sformatf("replacing split: %0d and %0d split stalls in epochs 0 and 1, expected 3 each", books[0].stalls_seen.size(),
                     books[1].stalls_seen.size()));
    end
    if (later[COUNT_SPLITS_DROPPED] != earlier[COUNT_SPLITS_DROPPED]) fail("replacing split: a split was dropped");
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("replacing split: a list loss was counted");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("replacing split: a report request was dropped");
    check_counters(values);
  endtask

  // pause: report_ready low through a whole pause

  task automatic run_pause();
    logic [63:0] leaves [$];
    logic [63:0] chain [LEVELS];
    longint values [COUNTERS];
    int first_size;

    forget_prefixes();
    repeat (140) leaves.push_back(pick_chain(chain));
    bring_up(make_settings(4096, 64, 64));
    first_size = 44;

    // epoch 0: 44 chains within the list capacity, one key in 16 cycles
    stream_mode = STREAM_BACKGROUND;
    background_percent = 20;
    for (int round = 0; round < 5; round++) begin
      for (int index = 0; index < first_size; index++) begin
        push_key(leaves[index], 256);
        push_idle(15);
      end
    end
    drain_keys();
    if (current.number != 0 || current.end_cycle - cycle < 60) fail("bench: pause traffic of epoch 0 ran too long");
    wait_cycles(current.end_cycle - cycle - 40);
    $display("pause: report_ready low from cycle %0d of epoch 0", cycle - current.start_cycle);
    ready_mode = READY_LOW;
    wait_epoch(1);
    wait_cycles(4);
    ready_mode = READY_RANDOM;
    $display("pause: report_ready random again, pause 0 took %0d cycles", books[0].pause_cycle >= 0 ? current.start_cycle - books[0].end_cycle : 0);
    wait_marker(0);
    stream_mode = STREAM_OFF;
    drain_keys();
    resolve_deferred();
    $display("pause: epoch 0 delivered %0d records after the held pause", books[0].records.size());
    if (books[0].records.size() < first_size) fail($sformatf("pause: epoch 0 delivered %0d records for %0d chains", books[0].records.size(), first_size));

    // epoch 1: 140 chains at one key per cycle, past the list capacity, for a long pause
    stream_mode = STREAM_BACKGROUND;
    for (int round = 0; round < 6; round++) foreach (leaves[index]) push_key(leaves[index], 256);
    drain_keys();
    wait_pause(1);
    ready_mode = READY_LOW;
    wait_epoch(2);
    ready_mode = READY_RANDOM;
    wait_marker(1);
    $display("pause: longest pause %0d cycles of %0d allowed", longest_pause, PAUSE_LIMIT);
    check_counters(values);
    run_drain_limit();
  endtask

  // drain limit: more requests wait at the epoch end than the drain can insert
  // Each level gets exactly the 64 new prefixes that it takes in an epoch, so
  // that no request is refused on arrival and every drop is one that the
  // drain limit leaves. Both list ways of every prefix lie in the first eight
  // sets of its level, so a level has 16 ways and 4 stash entries for 64
  // prefixes. Every insert after the first 20 of a level then makes four
  // relocations of 2 cycles, 1,408 cycles in all, and at most about 40 of the
  // 256 inserts finish before merge_start, so requests still wait at the limit.

  localparam int DRAIN_CHAINS = LEVEL_PREFIXES;
  localparam int CROWDED_SETS = 8;

  task automatic run_drain_limit();
    logic [63:0] chains [DRAIN_CHAINS][LEVELS];
    logic [63:0] prefix;
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint lower;
    longint lost;
    longint dropped;
    longint pause;
    int drain_epoch;
    int missing;
    int listed;

    forget_prefixes();
    foreach (chains[index]) begin
      chains[index][0] = checked_prefix(registry.pick_list_crowd(0, '0, CROWDED_SETS));
      for (int level = 1; level < LEVELS; level++) begin
        chains[index][level] = checked_prefix(registry.pick_list_crowd(level, chains[index][level - 1], CROWDED_SETS));
      end
    end

    // expand the chains down to /48 in an epoch without requests
    write_settings(make_settings(4096, 1, 1000000), 1);
    wait_epoch(current.number + 1);
    $display("pause: epoch %0d expands %0d chains crowded into %0d list sets a way", current.number, DRAIN_CHAINS, CROWDED_SETS);
    for (int level = 0; level < LEVELS - 1; level++) begin
      foreach (chains[index]) push_key(chains[index][LEVELS - 1], 1);
      push_idle(20);
    end
    drain_keys();
    write_settings(make_settings(4096, 1000000, 1), 1);

    // one key a chain in the last cycles of the next epoch, four requests each
    exact_mode = 1;
    wait_epoch(current.number + 1);
    drain_epoch = current.number;
    exact_mode = 0;
    take_snapshot(earlier);
    log_cycle.delete();
    log_data.delete();
    log_keys = 1;
    wait_cycles(current.end_cycle - cycle - DRAIN_CHAINS - 1);
    foreach (chains[index]) push_key(chains[index][LEVELS - 1], 1);
    drain_keys();
    log_keys = 0;
    if (current.number != drain_epoch) fail("bench: drain limit keys ran past their epoch");
    $display("pause: last chain key taken %0d cycles before the end of epoch %0d",
             books[drain_epoch].end_cycle - key_cycle(chains[DRAIN_CHAINS - 1][LEVELS - 1], 0), drain_epoch);
    wait_epoch(drain_epoch + 1);
    wait_marker(drain_epoch);
    take_snapshot(later);

    // count the prefixes that a loss or a drop left out, and the records
    missing = 0;
    listed = 0;
    foreach (chains[index]) begin
      for (int level = 0; level < LEVELS; level++) begin
        prefix = chains[index][level];
        lower = book_count(books[drain_epoch], level, prefix);
        if (has_record(books[drain_epoch], prefix, level)) listed++;
        else if (lower - sum_below(books[drain_epoch].records, prefix, level) >= 1) missing++;
      end
    end
    lost = later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES];
    dropped = later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED];
    pause = books[drain_epoch + 1].start_cycle - books[drain_epoch].end_cycle;
    $display("pause: epoch %0d, %0d requests in its last %0d cycles, pause %0d cycles, %0d prefixes reported, %0d missed, %0d list losses and %0d dropped requests counted",
             drain_epoch, LEVELS * DRAIN_CHAINS, DRAIN_CHAINS, pause, listed, missing, lost, dropped);

    // check that the limit was reached, and that every drop and loss is counted
    if (dropped == 0) fail("pause: no request dropped at the drain limit, although the inserts need far longer");
    if (pause < MERGE_START_DELAY + DRAIN_LIMIT) fail($sformatf("pause: %0d requests dropped, but the pause of %0d cycles ends before the drain limit", dropped, pause));
    if (missing > lost + dropped) fail($sformatf("pause: %0d prefixes missed at the drain limit, more than the losses and drops counted", missing));
    if (listed + lost + dropped > LEVELS * DRAIN_CHAINS) fail($sformatf("pause: %0d reported, %0d losses and %0d drops counted for %0d requests",
                                                                       listed, lost, dropped, LEVELS * DRAIN_CHAINS));

    // Every request is taken on arrival, and a level can keep at most its
    // crowded ways and its stash, so each request beyond those is a loss or a drop.
    if (lost + dropped < LEVELS * (DRAIN_CHAINS - 2 * CROWDED_SETS - STASH_ENTRIES)) begin
      fail($sformatf("pause: %0d losses and %0d drops counted, but at most %0d of the %0d requests fit the crowded sets and stashes",
                     lost, dropped, LEVELS * (2 * CROWDED_SETS + STASH_ENTRIES), LEVELS * DRAIN_CHAINS));
    end
    check_counters(values);
  endtask

  // capacity: 64 heavy prefixes in a level, and a burst of 128 requests

  task automatic run_capacity();
    logic [63:0] heavy [$];
    logic [63:0] groups [32][LEVELS];
    logic [63:0] chain [LEVELS];
    logic [63:0] overflow [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    logic [98:0] record;
    logic [98:0] intruders [$];
    logic [63:0] prefix;
    bit burst_prefix [LEVELS][bit [63:0]];
    bit covered;
    longint lost;
    longint dropped;
    int missing;
    int listed;

    forget_prefixes();
    exact_mode = 1;
    repeat (64) heavy.push_back(pick_prefix(0, '0));
    for (int group = 0; group < 32; group++) begin
      void'(pick_chain(chain));
      groups[group] = chain;
    end
    bring_up(make_settings(4096, 100000, 800));

    // epoch 0: 64 heavy /16s, crossing the report threshold 12 cycles apart
    for (int round = 0; round < 4; round++) begin
      foreach (heavy[index]) begin
        push_key(random_below(heavy[index], 0), 256);
        if (round == 3) push_idle(11);
      end
    end
    drain_keys();
    exact_mode = 0;
    write_settings(make_settings(4096, 200, 2000), 1);

    // epoch 1: expand 32 chains at every level
    wait_epoch(1);
    for (int round = 0; round < 5; round++) for (int group = 0; group < 32; group++) push_key(groups[group][3], 256);
    drain_keys();

    // epoch 2: every level of every chain crosses the report threshold
    // on one key of a 32-key round
    wait_epoch(2);
    for (int round = 0; round < 7; round++) for (int group = 0; group < 32; group++) push_key(groups[group][3], 256);
    $display("capacity: 128 requests in 32 cycles from cycle %0d of epoch 2", cycle - current.start_cycle + key_queue.size());
    for (int group = 0; group < 32; group++) push_key(groups[group][3], 256);
    for (int round = 0; round < 18; round++) begin
      for (int group = 0; group < 32; group++) begin
        push_key(groups[group][3], 64);
        push_key(random_below(groups[group][2], 2), 150);
        push_key(random_below(groups[group][1], 1), 150);
        push_key(random_below(groups[group][0], 0), 150);
      end
    end
    drain_keys();
    write_settings(make_settings(4096, 100000, 800), 1);
    wait_marker(2);

    // A random key whose prefix meets a burst prefix in every sketch row is
    // over the threshold too. It is listed and reported like any other, and
    // the merge takes its estimate from its ancestors, which can leave a
    // burst prefix above it under the threshold.
    foreach (groups[group, level]) burst_prefix[level][groups[group][level]] = 1;
    foreach (books[2].records[index]) begin
      record = books[2].records[index];
      if (!burst_prefix[int'(record[34:33])].exists(record[98:35])) begin
        intruders.push_back(record);
        note($sformatf("capacity: epoch 2 reports %s, a prefix with %0d units taken", record_text(record),
                       book_count(books[2], int'(record[34:33]), record[98:35])));
      end
    end
    listed = 0;
    for (int group = 0; group < 32; group++) begin
      for (int level = 0; level < LEVELS; level++) begin
        prefix = groups[group][level];
        covered = 0;
        foreach (intruders[index]) if (is_below(intruders[index][98:35], int'(intruders[index][34:33]), prefix, level)) covered = 1;
        if (has_record(books[2], prefix, level)) begin
          listed++;
        end else if (covered && book_count(books[2], level, prefix) - sum_below(books[2].records, prefix, level) < effective_report(books[2].settings)) begin
          note($sformatf("capacity: burst prefix /%0d %016h not reported, because a prefix reported below it takes its units",
                         16 * (level + 1), prefix));
        end else begin
          fail($sformatf("capacity: burst prefix /%0d %016h not reported", 16 * (level + 1), prefix));
        end
      end
    end
    $display("capacity: %0d of 128 burst prefixes reported, %0d records of other prefixes", listed, intruders.size());
    resolve_deferred();

    // epoch 3: more heavy /16s than the level takes, every refusal and loss counted
    take_snapshot(earlier);
    wait_epoch(3);

    // Release every earlier prefix except the burst /16s, whose table entries
    // are still valid in epoch 3. With all 96 earlier /16s held, 150 more
    // seldom fit into the free sketch entries and table sets.
    forget_prefixes();
    for (int group = 0; group < 32; group++) registry.claim(0, groups[group][0]);
    repeat (150) overflow.push_back(pick_prefix(0, '0));
    for (int round = 0; round < 4; round++) begin
      foreach (overflow[index]) begin
        push_key(random_below(overflow[index], 0), 256);
        if (round == 3) push_idle(11);
      end
    end
    drain_keys();
    wait_marker(3);
    take_snapshot(later);
    missing = 0;
    foreach (overflow[index]) if (!has_record(books[3], overflow[index], 0)) missing++;
    lost = later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES];
    dropped = later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED];
    $display("capacity: 150 heavy /16s, %0d reported, %0d list losses and %0d dropped requests counted", 150 - missing, lost, dropped);
    if (missing > lost + dropped) fail($sformatf("capacity: %0d heavy /16s missing, more than the losses counted", missing));
    if (missing == 0) fail($sformatf("capacity: 150 heavy /16s all reported, the level takes at most %0d", LEVEL_PREFIXES));
    if (150 - missing > LEVEL_PREFIXES) fail($sformatf("capacity: %0d heavy /16s reported, more than the %0d the level takes", 150 - missing, LEVEL_PREFIXES));

    // Each /16 asks once, on its fourth key, so the first 64 are taken and
    // every later one is refused. A refused /16 is never reported. A loss may
    // give its place back to a later /16, which the lower bound allows for.
    if (dropped > missing) fail($sformatf("capacity: COUNTER[6] rose by %0d, but only %0d heavy /16s are missing", dropped, missing));
    if (dropped > 150 - LEVEL_PREFIXES) fail($sformatf("capacity: COUNTER[6] rose by %0d, more than the %0d /16s beyond the level's %0d",
                                                       dropped, 150 - LEVEL_PREFIXES, LEVEL_PREFIXES));
    if (dropped + lost < 150 - LEVEL_PREFIXES) fail($sformatf("capacity: COUNTER[6] rose by %0d and COUNTER[3] by %0d, fewer than the %0d /16s beyond the level's %0d",
                                                              dropped, lost, 150 - LEVEL_PREFIXES, LEVEL_PREFIXES));
    check_counters(later);
  endtask

  // crowded list: six /16s on one pair of list sets, and stale /32s left
  // The six /16s share both list sets, so their inserts relocate residents
  // four times and fill the level's stash. Way 1's set has bit 1 set, so a
  // relocation to a wrong set would change it. Each /16 has a reported /32,
  // whose ancestor search must find the /16 where the inserts left it, and
  // two unlisted /32s that keep the /16 over the threshold.
  // Beside them, four /32s under one /16 are listed with a descendant sum
  // and not reported. Their words are stale in the next epoch and must be
  // emptied by its merge, or they would count again when the epoch bit comes
  // round and take their sums from the /16. Their first list sets take each
  // residue of four, and the /16's set is a multiple of eight, so that every
  // buffer entry of the merge passes over one of the stale words.

  localparam int CROWD_COUNT = 6;
  localparam int CROWD_THRESHOLD = 700;
  localparam int STALE_COUNT = 4;

  task automatic run_crowded_list();
    logic [63:0] crowd [CROWD_COUNT];
    logic [63:0] listed_child [CROWD_COUNT];
    logic [63:0] plain_child [CROWD_COUNT][2];
    logic [5:0] crowd_set [2];
    logic [63:0] top;
    logic [63:0] stale [STALE_COUNT];
    logic [63:0] stale_child [STALE_COUNT];
    bit used_set [64];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;
    int missing;

    // pick the crowd on sets where way 1 has bit 1 set
    forget_prefixes();
    do begin
      crowd[0] = pick_prefix(0, '0);
      crowd_set[0] = list_hash(0, crowd[0]);
      crowd_set[1] = list_hash(1, crowd[0]);
      missing = 0;
      if (crowd_set[1][1]) begin
        for (int index = 1; index < CROWD_COUNT; index++) begin
          crowd[index] = registry.pick_list_sets(0, '0, crowd_set[0], crowd_set[1]);
          if (crowd[index] == 0) missing++;
        end
      end
    end while (!crowd_set[1][1] || missing > 0);
    foreach (crowd[index]) begin
      listed_child[index] = pick_prefix(1, crowd[index]);
      foreach (plain_child[index][child]) plain_child[index][child] = pick_prefix(1, crowd[index]);
    end

    // pick the stale /32s and their /16 by their first list sets
    do top = pick_prefix(0, '0);
    while (list_hash(0, top) % 8 != 0 || list_hash(0, top) == crowd_set[0] || list_hash(1, top) == crowd_set[1]);
    foreach (listed_child[index]) used_set[list_hash(0, listed_child[index])] = 1;
    foreach (stale[index]) begin
      do stale[index] = pick_prefix(1, top);
      while (list_hash(0, stale[index]) % STALE_COUNT != index || used_set[list_hash(0, stale[index])]);
      stale_child[index] = pick_prefix(2, stale[index]);
    end
    $display("crowded list: %0d /16s on list sets %0d and %0d, %0d stale /32s under /16 %016h", CROWD_COUNT, crowd_set[0],
             crowd_set[1], STALE_COUNT, top);

    // epoch 0: expand the crowd and the stale /32s, without report requests
    exact_mode = 1;
    bring_up(make_settings(4096, 500, 1000000));
    take_snapshot(earlier);
    foreach (crowd[index]) push_keys(plain_child[index][0], 256, 2);
    push_idle(20);
    push_keys(stale_child[0], 256, 2);
    push_idle(20);
    foreach (stale_child[index]) push_keys(stale_child[index], 256, 2);
    drain_keys();
    write_settings(make_settings(4096, 1000000, CROWD_THRESHOLD), 1);

    // epoch 1: each /16 crosses the threshold 20 cycles after the last, then
    // its listed /32
    wait_epoch(1);
    foreach (crowd[index]) begin
      push_keys(plain_child[index][0], 256, 2);
      push_keys(plain_child[index][1], 256, 2);
      push_keys(listed_child[index], 256, 3);
      push_idle(20);
    end
    foreach (stale_child[index]) push_keys(stale_child[index], 256, 3);
    drain_keys();

    // epoch 2: nothing, epoch 3: the stale /32s' /16 alone
    wait_epoch(3);
    push_keys(top, 256, 3);
    drain_keys();
    exact_mode = 0;
    wait_marker(3);
    take_snapshot(later);

    // every crowded /16 and its listed /32 reported as counted
    missing = 0;
    foreach (crowd[index]) begin
      count = record_count(books[1], crowd[index], 0);
      if (count != 1024) begin
        missing++;
        fail($sformatf("crowded list: /16 %016h reported with %0d units, expected 1,024 after its listed /32", crowd[index], count));
      end
      count = record_count(books[1], listed_child[index], 1);
      if (count != 768) fail($sformatf("crowded list: /32 %016h reported with %0d units, expected 768", listed_child[index], count));
    end
    $display("crowded list: %0d of %0d crowded /16s reported with 1,024 units", CROWD_COUNT - missing, CROWD_COUNT);
    expected_merge(books[1], expected);
    void'(compare_records("crowded list epoch 1", expected, books[1].records));

    // the /16 above the stale /32s with no descendant sum
    count = record_count(books[3], top, 0);
    $display("crowded list: /16 %016h reported in epoch 3 with %0d units", top, count);
    if (count != 768) fail($sformatf("crowded list: /16 %016h reported in epoch 3 with %0d units, expected 768 with no listed descendant",
                                     top, count));

    // six /16s fill both ways and the stash, with no loss
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("crowded list: a list loss was counted");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("crowded list: a report request was dropped");
    check_counters(values);
  endtask

  // queue rows: a burst of single-level rows that waits in the queue macro
  // The /16, /32 and /48 of one chain are listed by one key, and then each
  // key of the burst is the only key of a new prefix under the chain, one
  // level at a time: new /16s, /32s, /48s and last /64s, 64 prefixes a
  // level in all. Rows arrive on every cycle, faster than the inserts, so
  // that most of them wait in the macro until the burst ends. The last rows
  // written there are /64s, and the rows before them hold other levels.

  task automatic run_queue_rows();
    logic [63:0] chain [LEVELS];
    logic [63:0] burst [LEVELS][$];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;
    int missing;

    // pick each level's prefixes in first list ways of their own
    forget_prefixes();
    chain[0] = pick_spread_prefix(0, '0);
    for (int level = 1; level < LEVELS; level++) chain[level] = pick_spread_prefix(level, chain[level - 1]);
    for (int level = 0; level < LEVELS; level++) begin
      while (burst[level].size() < LEVEL_PREFIXES - 1) burst[level].push_back(pick_spread_prefix(level, level > 0 ? chain[level - 1] : '0));
    end

    // epoch 0: expand the chain
    exact_mode = 1;
    bring_up(make_settings(4096, 500, 1000000));
    take_snapshot(earlier);
    for (int level = 0; level < LEVELS - 1; level++) begin
      push_keys(chain[3], 256, 2);
      push_idle(20);
    end
    drain_keys();
    write_settings(make_settings(4096, 1000000, 200), 1);

    // epoch 1: the chain's row, then the burst, one level after another
    wait_epoch(1);
    push_idle(20);
    push_key(chain[3], 256);
    push_idle(20);
    for (int level = 0; level < LEVELS; level++) foreach (burst[level][index]) push_key(burst[level][index], 256);
    drain_keys();
    $display("queue rows: %0d single-level rows on adjacent cycles, the last at cycle %0d of epoch 1", LEVELS * (LEVEL_PREFIXES - 1),
             cycle - current.start_cycle);
    exact_mode = 0;
    wait_marker(1);
    take_snapshot(later);

    // every burst prefix with the units of its one key
    missing = 0;
    for (int level = 0; level < LEVELS; level++) begin
      foreach (burst[level][index]) begin
        count = record_count(books[1], burst[level][index], level);
        if (count != 256) begin
          missing++;
          fail($sformatf("queue rows: /%0d %016h, row %0d of the burst, %s", 16 * (level + 1), burst[level][index],
                         level * (LEVEL_PREFIXES - 1) + index,
                         count < 0 ? "not reported" : $sformatf("reported with %0d units", count)));
        end
      end
    end
    $display("queue rows: %0d of %0d burst prefixes reported with 256 units", LEVELS * (LEVEL_PREFIXES - 1) - missing,
             LEVELS * (LEVEL_PREFIXES - 1));
    expected_merge(books[1], expected);
    void'(compare_records("queue rows epoch 1", expected, books[1].records));
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("queue rows: a list loss was counted");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("queue rows: a report request was dropped");
    check_counters(values);
  endtask

  // config: settings written in mid-epoch act from the next epoch

  task automatic run_config();
    logic [63:0] modest;
    logic [63:0] ample;
    logic [63:0] lone;
    logic [31:0] data;
    longint values [COUNTERS];

    forget_prefixes();
    exact_mode = 1;
    modest = pick_prefix(0, '0);
    ample = pick_prefix(0, '0);
    lone = pick_prefix(0, '0);
    bring_up(make_settings(4096, 20000, 10000));

    // epoch 0: 6,000 units under a threshold lowered to 1,500 in mid-epoch
    push_keys(modest, 250, 12);
    push_keys(ample, 250, 48);
    drain_keys();
    wait_cycles(1000);
    $display("config: write 5000, 1000, 1500 at cycle %0d of epoch 0", cycle - current.start_cycle);
    write_settings(make_settings(5000, 1000, 1500), 1);
    if (current.number != 0 || current.end_cycle - cycle < 200) fail("bench: settings write ran into the epoch end");
    push_keys(modest, 250, 12);
    drain_keys();

    // epoch 1: new length and thresholds, then a length below the floor and a zero threshold
    wait_epoch(1);
    push_keys(modest, 250, 8);
    drain_keys();
    wait_cycles(500);
    write_settings(make_settings(100, 5, 0), 1);
    ring_read(ADDRESS_EPOCH_LENGTH, data);
    if (data != 100) fail($sformatf("config: EPOCH_LENGTH reads %0d after writing 100", data));
    ring_read(ADDRESS_SPLIT, data);
    if (data != 5) fail($sformatf("config: SPLIT_THRESHOLD reads %0d after writing 5", data));
    ring_read(ADDRESS_REPORT, data);
    if (data != 0) fail($sformatf("config: REPORT_THRESHOLD reads %0d after writing 0", data));

    // epoch 2: 4,096 cycles and a report threshold of one unit
    wait_epoch(2);
    push_key(lone, 1);
    push_keys(modest, 2, 3);
    drain_keys();
    wait_marker(2);
    $display("config: epoch lengths %0d, %0d, %0d cycles", books[0].end_cycle - books[0].start_cycle,
             books[1].end_cycle - books[1].start_cycle, books[2].end_cycle - books[2].start_cycle);
    if (has_record(books[0], modest, 0)) fail("config: threshold written in epoch 0 acted in epoch 0");
    if (!has_record(books[1], modest, 0)) fail("config: threshold written in epoch 0 did not act in epoch 1");
    exact_mode = 0;
    check_counters(values);
  endtask

  // saturation: counts at the 31-bit ceiling through three levels

  task automatic run_saturation();
    logic [63:0] chain [LEVELS];
    logic [63:0] leaf;
    longint estimate;
    longint remaining;
    longint values [COUNTERS];

    forget_prefixes();
    exact_mode = 1;
    leaf = pick_chain(chain);
    estimate = (COUNT_MAX - 1000) / 256 + 64;
    bring_up(make_settings(estimate + 4000, 1, 1000000));

    // open every level, then run the leaf to just below the ceiling
    push_keys(leaf, 256, 200);
    drain_keys();
    remaining = (COUNT_MAX - 1000 - book_count(current, 3, leaf)) / 256;
    $display("saturation: %0d more keys of 256 units", remaining);
    stream_key = leaf;
    stream_length = 14'd16383;
    stream_count = remaining;

    // Wait on the end of the stream instead of polling every cycle, because
    // this run is millions of cycles long.
    @(stream_done);
    drain_keys();
    $display("saturation: /16 %0d, /32 %0d, /48 %0d, /64 %0d units", book_count(current, 0, chain[0]), book_count(current, 1, chain[1]),
             book_count(current, 2, chain[2]), book_count(current, 3, chain[3]));
    if (book_count(current, 2, chain[2]) < COUNT_MAX || book_count(current, 3, chain[3]) >= COUNT_MAX) fail("bench: saturation traffic missed its target");
    wait_marker(0);
    begin
      epoch_book book = books[0];
      foreach (book.records[index]) $display("saturation: record %s", record_text(book.records[index]));
    end
    for (int level = 0; level < LEVELS; level++) begin
      if (!has_record(books[0], chain[level], level)) fail($sformatf("saturation: /%0d not reported", 16 * (level + 1)));
    end
    exact_mode = 0;
    check_counters(values);
  endtask

  // ring: registers, pass-through and ring_ready

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [47:0] frame;
    logic [9:0] address;
    int tag;
    settings_t settings;
    longint values [COUNTERS];
    logic [9:0] unmapped [8] = '{10'h002, 10'h003, 10'h007, 10'h009, 10'h00f, 10'h019, 10'h020, 10'h3ff};

    settings = make_settings(4096, 2000, 3000);
    bring_up(settings);
    stream_mode = STREAM_BACKGROUND;
    background_percent = 30;

    // identity, settings and status
    ring_read(ADDRESS_ID, data);
    if (data != ID_VALUE) fail($sformatf("ring: ID reads %h", data));
    ring_read(ADDRESS_EPOCH_LENGTH, data);
    if (data != settings.length) fail($sformatf("ring: EPOCH_LENGTH reads %0d", data));
    ring_read(ADDRESS_SPLIT, data);
    if (data != {1'b0, settings.split}) fail($sformatf("ring: SPLIT_THRESHOLD reads %0d", data));
    ring_read(ADDRESS_REPORT, data);
    if (data != {1'b0, settings.report}) fail($sformatf("ring: REPORT_THRESHOLD reads %0d", data));
    ring_read(ADDRESS_STATUS, data);
    if (!data[2]) fail("ring: STATUS core ready bit low while the core runs");
    $display("ring: identity, settings and status read back");

    // write and read back each setting
    for (int trial = 0; trial < 6; trial++) begin
      settings = make_settings($urandom_range(4096, 6000), $urandom_range(1000, 100000), $urandom_range(1000, 100000));
      if (current.end_cycle - cycle < 800) wait_epoch(current.number + 1);
      write_settings(settings, 1);
      ring_read(ADDRESS_EPOCH_LENGTH, data);
      if (data != settings.length) fail($sformatf("ring: EPOCH_LENGTH reads %0d after writing %0d", data, settings.length));
      ring_read(ADDRESS_SPLIT, data);
      if (data != {1'b0, settings.split}) fail($sformatf("ring: SPLIT_THRESHOLD reads %0d after writing %0d", data, settings.split));
      ring_read(ADDRESS_REPORT, data);
      if (data != {1'b0, settings.report}) fail($sformatf("ring: REPORT_THRESHOLD reads %0d after writing %0d", data, settings.report));
    end

    // unmapped and read-only addresses
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], $urandom);
      ring_read(unmapped[index], data);
      if (data != 0) fail($sformatf("ring: unmapped address %h reads %h", unmapped[index], data));
    end
    ring_write(ADDRESS_ID, 32'h0);
    ring_read(ADDRESS_ID, data);
    if (data != ID_VALUE) fail($sformatf("ring: ID reads %h after a write", data));
    ring_read(ADDRESS_EPOCH_LENGTH, data);
    if (data != settings.length) fail("ring: EPOCH_LENGTH changed by writes elsewhere");
    $display("ring: unmapped addresses read zero and ignore writes");

    // frames for other nodes, responses and own accesses, back to back
    for (int index = 0; index < 400; index++) begin
      frame = {$urandom, $urandom};
      case ($urandom_range(0, 5))
        0: frame[47:46] = OP_IDLE;
        1: frame[47:46] = OP_RESPONSE;
        2: begin
          frame[47:46] = OP_RESPONSE;
          frame[45:42] = ring_node_id;
        end
        3: frame = {OP_READ, ring_node_id, ADDRESS_COUNTER + 10'($urandom_range(0, 8)), 32'd0};
        4: frame = {OP_WRITE, ring_node_id, 10'h3f0, frame[31:0]};
        default: begin
          frame[47:46] = $urandom_range(0, 1) ? OP_WRITE : OP_READ;
          while (frame[45:42] == ring_node_id) frame[45:42] = 4'($urandom);
        end
      endcase
      void'(ring_send(frame));
    end
    wait_ring_idle();
    ring_result.delete();
    ring_done.delete();
    ring_taken.delete();
    $display("ring: %0d output frames checked", ring_frames_checked);

    // a ring reset alone, with traffic
    ring_reset_alone();
    ring_read(ADDRESS_EPOCH_LENGTH, data);
    if (data != EPOCH_LENGTH_DEFAULT) fail($sformatf("ring: EPOCH_LENGTH reads %0d after ring reset", data));
    ring_read(ADDRESS_STATUS, data);
    if (!data[2]) fail("ring: STATUS core ready bit low after a ring reset alone");
    check_counters(values);
  endtask

  // resets

  settings_t programmed;
  bit default_probe = 0;

  // Keys whose reports tell the thresholds in force: the first key waits
  // on key_valid for the first ready cycle
  task automatic queue_probe(bit defaults);
    logic [63:0] plain;
    logic [63:0] split;
    logic [63:0] high;
    logic [63:0] reported;
    plain = pick_prefix(0, '0);
    split = pick_prefix(0, '0);
    push_keys(plain, 256, 10);
    push_keys(split, 256, 13);
    if (defaults) begin
      high = pick_prefix(0, '0);
      push_keys(high, 256, 40);
    end
  endtask

  // Compare the stalls of the running epoch so far, for default-length epochs
  task automatic check_stalls_now();
    drain_keys();
    wait_cycles(SPLIT_WINDOW + 4);
    compare_stalls(current, cycle - 1);
    $display("resets: epoch %0d, %0d stalls so far as expected from the thresholds in force", current.number,
             current.stalls_seen.size());
  endtask

  task automatic settle_before_reset();
    if (current != null) begin
      if (current.paused) wait_marker(current.number);
      else if (current.number > 0) wait_marker(current.number - 1);
    end
    resolve_deferred();
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(core_period * $urandom_range(5, 95) / 100.0);
    rst_n = 1'b0;
  endtask

  // core reset alone at its minimum length, then a probe epoch
  task automatic hold_until(realtime deadline);
    if (deadline > $realtime) #(deadline - $realtime);
  endtask

  // core reset alone at its minimum length, then a probe epoch
  task automatic core_reset_alone();
    realtime asserted;
    settle_before_reset();
    flush_keys();
    assert_core_reset();
    asserted = $realtime;
    wait_cycles(CORE_RESET_TAKE + 2);
    flush_keys();
    forget_prefixes();
    exact_mode = 1;
    queue_probe(0);
    hold_until(asserted + CORE_RESET_CLOCKS * core_period);
    rst_n = 1'b1;
    wait_epoch(0);
    drain_keys();
    exact_mode = 0;
    wait_epoch(1);
  endtask

  // ring reset alone; a write sent during the reset must not be taken and a
  // read sent in the first ready cycle must be answered
  // ring reset alone at its minimum length; a write sent while ring_ready is
  // low must not be taken, and a read sent in the first ready cycle is answered
  task automatic ring_reset_alone();
    logic [31:0] data;
    realtime asserted;
    @(posedge ring_clk);
    #(RING_PERIOD * $urandom_range(5, 95) / 100.0);
    ring_rst_n = 1'b0;
    asserted = $realtime;
    while (ring_ready) @(posedge ring_clk);
    ring_hold_item.frame = {OP_WRITE, ring_node_id, ADDRESS_SPLIT, 32'd7};
    ring_hold_item.tag = 0;
    ring_hold = 1;
    @(posedge ring_clk);
    ring_hold_item.frame = {OP_READ, ring_node_id, ADDRESS_SPLIT, 32'd0};
    ring_hold_item.tag = ring_tag++;
    hold_until(asserted + RING_RESET_CLOCKS * RING_PERIOD);
    ring_rst_n = 1'b1;
    while (ring_hold) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    if (!ring_result.exists(ring_hold_item.tag)) begin
      fail("resets: read in the first ring_ready cycle not answered");
    end else begin
      data = ring_result[ring_hold_item.tag];
      if (data != SPLIT_DEFAULT) fail($sformatf("resets: SPLIT_THRESHOLD reads %0d after ring reset", data));
    end
    if (core_state == CORE_RUN || core_state == CORE_PAUSE) wait_transfer();
  endtask

  // both resets asserted together, each released at its own minimum length
  task automatic both_resets_at(realtime asserted, bit settle);
    if (settle) settle_before_reset();
    flush_keys();
    if (settle) begin
      @(posedge ring_clk);
      #(RING_PERIOD * $urandom_range(5, 95) / 100.0);
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    while (ring_ready) @(posedge ring_clk);
    flush_keys();
    forget_prefixes();
    exact_mode = 1;
    queue_probe(1);
    ring_hold_item.frame = {OP_READ, ring_node_id, ADDRESS_EPOCH_LENGTH, 32'd0};
    ring_hold_item.tag = ring_tag++;
    ring_hold = 1;
    hold_until(asserted + RING_RESET_CLOCKS * RING_PERIOD);
    ring_rst_n = 1'b1;
    hold_until(asserted + CORE_RESET_CLOCKS * core_period);
    rst_n = 1'b1;
    while (ring_hold) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    if (!ring_result.exists(ring_hold_item.tag)) fail("resets: read in the first ring_ready cycle not answered");
    else if (ring_result[ring_hold_item.tag] != EPOCH_LENGTH_DEFAULT) fail("resets: EPOCH_LENGTH not at its default after both resets");
    wait_epoch(0);
    check_stalls_now();
    exact_mode = 0;
  endtask

  // After defaults took over, program the settings again and restart the core
  task automatic recover_programmed();
    write_settings(programmed, 1);
    core_reset_alone();
  endtask

  task automatic background_for(int low, int high);
    stream_mode = STREAM_BACKGROUND;
    background_percent = 60;
    wait_cycles($urandom_range(low, high));
  endtask

  task automatic run_resets();
    settings_t moved;
    int tag;
    longint sampled;
    real offset;
    longint values [COUNTERS];

    programmed = make_settings(4096, 3000, 2500);

    // power-up with a probe key waiting on key_valid
    forget_prefixes();
    exact_mode = 1;
    queue_probe(0);
    bring_up(programmed);
    drain_keys();
    exact_mode = 0;
    wait_epoch(1);
    $display("resets: power-up done");

    // core reset alone in mid-traffic
    background_for(300, 3000);
    core_reset_alone();
    $display("resets: core reset alone done");

    // ring reset alone in mid-traffic: the running epoch keeps its settings
    // and the next one starts with the defaults
    background_for(300, 2000);
    ring_reset_alone();
    stream_mode = STREAM_OFF;
    drain_keys();
    exact_mode = 1;
    wait_epoch(current.number + 1);
    queue_probe(1);
    check_stalls_now();
    exact_mode = 0;
    recover_programmed();
    $display("resets: ring reset alone done");

    // both resets together in mid-traffic
    background_for(300, 3000);
    both_resets_at(0.0, 1);
    recover_programmed();
    $display("resets: both resets done");

    // a reset in each ring cycle of a configuration transfer, three phases apart
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        realtime asserted;
        background_for(100, 400);
        if (current.paused || current.end_cycle - cycle < 1500) wait_epoch(current.number + 1);
        settle_before_reset();
        moved = programmed;
        moved.length = 32'(4096 + 16 * (step * 3 + kind));
        tag = ring_send({OP_WRITE, ring_node_id, ADDRESS_EPOCH_LENGTH, moved.length});
        while (!ring_done.exists(tag)) @(posedge ring_clk);
        sampled = ring_cycle;
        ring_done.delete(tag);
        ring_taken.delete(tag);
        programmed = moved;
        offset = step * RING_PERIOD + kind * 3.3 + 0.4;
        #(offset);
        if (kind == 0) begin
          flush_keys();
          rst_n = 1'b0;
          asserted = $realtime;
          wait_cycles(CORE_RESET_TAKE + 2);
          flush_keys();
          forget_prefixes();
          exact_mode = 1;
          queue_probe(0);
          hold_until(asserted + CORE_RESET_CLOCKS * core_period);
          rst_n = 1'b1;
          wait_epoch(0);
          drain_keys();
          exact_mode = 0;
          wait_epoch(1);
        end else if (kind == 1) begin
          ring_rst_n = 1'b0;
          #(RING_RESET_CLOCKS * RING_PERIOD);
          ring_rst_n = 1'b1;
          while (!ring_ready) @(posedge ring_clk);
          wait_transfer();
          stream_mode = STREAM_OFF;
          drain_keys();
          exact_mode = 1;
          wait_epoch(current.number + 1);
          forget_prefixes();
          queue_probe(1);
          check_stalls_now();
          exact_mode = 0;
          recover_programmed();
        end else begin
          both_resets_at(0.0, 0);
          recover_programmed();
        end
        $display("resets: reset kind %0d at %0.1f ns after the write was taken, done", kind, offset);
      end
    end
    background_for(300, 600);
    settle_before_reset();
    check_counters(values);
  endtask

  // review: cases from the second review of the plan

  task automatic run_review();
    logic [63:0] chain [LEVELS];
    logic [63:0] leaf;
    logic [63:0] sibling;
    logic [63:0] other;
    logic [63:0] burst [$];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    logic [63:0] crowd [$];
    longint dropped;
    longint lost;
    int crowd_epoch;
    int missing;
    int wrong;

    forget_prefixes();
    exact_mode = 1;
    leaf = pick_chain(chain);
    sibling = pick_prefix(1, chain[0]);
    other = pick_prefix(1, chain[0]);
    bring_up(make_settings(4096, 1000, 1500));

    // epoch 0: a chain split level by level, with a sibling /32
    for (int level = 0; level < 3; level++) begin
      push_keys(leaf, 256, 4);
      push_idle(20);
    end
    push_keys(leaf, 256, 8);
    push_idle(20);
    push_keys(sibling, 256, 8);
    drain_keys();

    // hold the records of epoch 0 through the pause of epoch 1
    wait_cycles(current.end_cycle - cycle - 20);
    ready_mode = READY_LOW;
    $display("review: report_ready low from the end of epoch 0 to the end of the pause of epoch 1");

    // epochs 1 and 2: the same prefixes with new amounts
    wait_epoch(1);
    push_keys(leaf, 256, 6);
    push_idle(20);
    push_keys(sibling, 256, 3);
    push_idle(20);
    push_keys(other, 256, 10);
    drain_keys();
    wait_epoch(2);
    wait_cycles(10);
    if (report_epoch != 0) fail("review: a marker was taken while report_ready was low");
    ready_mode = READY_RANDOM;
    push_keys(leaf, 256, 5);
    push_idle(20);
    push_keys(sibling, 256, 9);
    drain_keys();
    wait_marker(2);
    $display("review: epochs 0 to 2 delivered %0d, %0d and %0d records, each as counted", books[0].records.size(),
             books[1].records.size(), books[2].records.size());

    // epoch 3 and 4: report_ready low across two pauses, so that epoch 5
    // finds two epochs waiting and sends only its marker
    resolve_deferred();
    earlier = counter_base;
    wait_epoch(3);
    push_keys(leaf, 256, 6);
    push_idle(20);
    push_keys(sibling, 256, 7);
    push_idle(20);
    push_keys(other, 256, 7);
    drain_keys();
    wait_cycles(current.end_cycle - cycle - 20);
    ready_mode = READY_LOW;
    wait_epoch(4);
    push_keys(leaf, 256, 7);
    push_idle(20);
    push_keys(other, 256, 8);
    drain_keys();
    wait_epoch(5);
    push_keys(leaf, 256, 8);
    push_idle(20);
    push_keys(sibling, 256, 8);
    drain_keys();
    exact_mode = 0;
    write_settings(make_settings(4096, 1000, 200), 1);
    wait_pause(5);
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    wait_marker(5);
    resolve_deferred();
    later = counter_base;
    expected_merge(books[5], expected);
    $display("review: epoch 5 delivered %0d records, %0d reports dropped counted, %0d records were due", books[5].records.size(),
             later[COUNT_REPORTS_DROPPED] - earlier[COUNT_REPORTS_DROPPED], expected.size());
    if (books[5].records.size() != 0) fail("review: epoch 5 sent records while two epochs were waiting");
    if (later[COUNT_REPORTS_DROPPED] - earlier[COUNT_REPORTS_DROPPED] != expected.size()) begin
      fail($sformatf("review: COUNTER[7] rose by %0d for %0d dropped records", later[COUNT_REPORTS_DROPPED] - earlier[COUNT_REPORTS_DROPPED],
                     expected.size()));
    end

    // epoch 6: forty /16s flagged once each on adjacent cycles, all taken
    // Their first list ways avoid one another and that of the chain's /16,
    // whose word of epoch 5 may still stand, so every insert finds its set free.
    registry.list_users[0][int'(list_hash(0, chain[0]))] = 1;
    repeat (40) burst.push_back(pick_spread_prefix(0, '0));
    wait_epoch(6);
    foreach (burst[index]) push_key(burst[index], 256);
    drain_keys();
    wait_marker(6);
    earlier = later;
    resolve_deferred();
    later = counter_base;
    missing = 0;
    wrong = 0;
    foreach (burst[index]) begin
      if (!has_record(books[6], burst[index], 0)) missing++;
      else if (record_count(books[6], burst[index], 0) != 256) wrong++;
    end
    dropped = later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED];
    lost = later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES];
    $display("review: %0d of 40 single-key /16s missed, %0d report requests dropped, %0d list losses counted", missing, dropped, lost);
    if (missing > 0) fail($sformatf("review: %0d of 40 single-key /16s on adjacent cycles not reported", missing));
    if (wrong > 0) fail($sformatf("review: %0d single-key /16s reported with a count other than 256", wrong));
    if (dropped != 0) fail($sformatf("review: COUNTER[6] rose by %0d for 40 new /16s in one epoch", dropped));
    if (lost != 0) fail($sformatf("review: COUNTER[3] rose by %0d for /16s in sets of their own", lost));

    // next epoch: new /16s on adjacent cycles, then the forty again, spaced,
    // so that the level takes exactly its 64 prefixes
    // The records of epoch 6 have all left, so none of them holds a list way,
    // and the crowd takes the list sets that the burst left free.
    registry.list_users[0].delete(int'(list_hash(0, chain[0])));
    repeat (LEVEL_PREFIXES - burst.size()) crowd.push_back(pick_spread_prefix(0, '0));
    wait_epoch(current.number + 1);
    crowd_epoch = current.number;
    foreach (crowd[index]) push_key(crowd[index], 256);
    foreach (burst[index]) begin
      push_key(burst[index], 256);
      push_idle(15);
    end
    drain_keys();
    wait_marker(crowd_epoch);
    earlier = later;
    resolve_deferred();
    later = counter_base;
    missing = 0;
    wrong = 0;
    foreach (burst[index]) crowd.push_back(burst[index]);
    foreach (crowd[index]) begin
      if (!has_record(books[crowd_epoch], crowd[index], 0)) missing++;
      else if (record_count(books[crowd_epoch], crowd[index], 0) != 256) wrong++;
    end
    dropped = later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED];
    lost = later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES];
    $display("review: epoch %0d, %0d adjacent and 40 spaced /16s, %0d missed, %0d report requests dropped, %0d list losses counted",
             crowd_epoch, LEVEL_PREFIXES - burst.size(), missing, dropped, lost);
    if (missing > 0) fail($sformatf("review: %0d of the %0d /16s of epoch %0d not reported", missing, LEVEL_PREFIXES, crowd_epoch));
    if (wrong > 0) fail($sformatf("review: %0d single-key /16s reported with a count other than 256", wrong));
    if (dropped != 0) fail($sformatf("review: COUNTER[6] rose by %0d for %0d /16s in one epoch", dropped, LEVEL_PREFIXES));
    if (lost != 0) fail($sformatf("review: COUNTER[3] rose by %0d for /16s in sets of their own", lost));
    begin
      longint values [COUNTERS];
      check_counters(values);
    end
  endtask

  // tables: expansion table addresses one bit apart

  logic [63:0] alias_chain [LEVELS];
  bit alias_claimed [LEVELS-1][2][int];

  function automatic bit alias_free(int level, int way, logic [7:0] address);
    return !alias_claimed[level][way].exists(int'(address));
  endfunction

  function automatic void alias_claim(int level, int way, logic [7:0] address);
    alias_claimed[level][way][int'(address)] = 1;
  endfunction

  task automatic run_tables();
    logic [63:0] blockers [$];
    logic [63:0] members [$];
    int member_level [$];
    int member_way [$];
    string member_text [$];
    logic [63:0] children [$];
    logic [63:0] parent;
    logic [63:0] value;
    logic [7:0] address;
    logic [7:0] target;
    logic [7:0] home;
    logic [63:0] twin_parent [2][2];
    logic [63:0] twin_child [2][2];
    string twin_text [2];
    longint values [COUNTERS];
    int counted;

    // Place a pair for every address bit of both ways of the three tables.
    // A pair for way 1 gets a blocker in way 0 of each of its sets.
    forget_prefixes();
    foreach (alias_claimed[level, way]) alias_claimed[level][way].delete();
    void'(pick_chain(alias_chain));
    for (int level = 0; level < LEVELS - 1; level++) alias_claim(level, 0, table_hash(2 * level, alias_chain[level]));
    for (int way = 0; way < 2; way++) begin
      for (int level = 0; level < LEVELS - 1; level++) begin
        parent = level > 0 ? alias_chain[level - 1] : '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          do address = 8'($urandom);
          while (!alias_free(level, way, address) || !alias_free(level, way, address ^ 8'(1 << bit_index)));
          for (int member = 0; member < 2; member++) begin
            target = member == 0 ? address : address ^ 8'(1 << bit_index);
            value = checked_prefix(registry.pick_table_address(level, parent, way, target));
            alias_claim(level, way, target);
            if (way == 1) begin
              home = table_hash(2 * level, value);
              if (alias_free(level, 0, home)) begin
                blockers.push_back(checked_prefix(registry.pick_table_address(level, parent, 0, home)));
                alias_claim(level, 0, home);
              end
            end
            members.push_back(value);
            member_level.push_back(level);
            member_way.push_back(way);
            member_text.push_back($sformatf("way %0d, address %02h", way, target));
          end
        end
      end
    end
    $display("tables: %0d prefixes in address pairs, %0d blockers", members.size(), blockers.size());

    // Add two pairs of /16s whose /32s share their low 16 bits, so that the
    // request filter tells a pair's /32s apart only by the table words that
    // hold their parents. The first pair shares its way 1 address and is
    // held in way 0 at two addresses. The second shares its way 0 address
    // and is held in both ways of that set.
    do address = 8'($urandom);
    while (!alias_free(0, 0, address));
    twin_parent[0][0] = checked_prefix(registry.pick_table_address(0, '0, 0, address));
    alias_claim(0, 0, address);
    do twin_parent[0][1] = checked_prefix(registry.pick_table_address(0, '0, 1, table_hash(1, twin_parent[0][0])));
    while (!alias_free(0, 0, table_hash(0, twin_parent[0][1])));
    alias_claim(0, 0, table_hash(0, twin_parent[0][1]));
    twin_text[0] = $sformatf("way 0 addresses %02h and %02h, way 1 address %02h", table_hash(0, twin_parent[0][0]),
                             table_hash(0, twin_parent[0][1]), table_hash(1, twin_parent[0][0]));
    do address = 8'($urandom);
    while (!alias_free(0, 0, address));
    twin_parent[1][0] = checked_prefix(registry.pick_table_address(0, '0, 0, address));
    alias_claim(0, 0, address);
    do twin_parent[1][1] = checked_prefix(registry.pick_table_address(0, '0, 0, address));
    while (!alias_free(0, 1, table_hash(1, twin_parent[1][1])));
    alias_claim(0, 1, table_hash(1, twin_parent[1][1]));
    twin_text[1] = $sformatf("way 0 address %02h, the second in way 1 at %02h", address, table_hash(1, twin_parent[1][1]));
    foreach (twin_parent[pair]) $display("tables: /16s %016h and %016h, %s", twin_parent[pair][0], twin_parent[pair][1], twin_text[pair]);
    bring_up(make_settings(4096, 500, 1000000));

    // epoch 0: expand the chain, then way 0 and the blockers, then way 1
    for (int level = 0; level < LEVELS - 1; level++) begin
      push_keys(alias_chain[LEVELS - 1], 256, 2);
      push_idle(20);
    end
    foreach (members[index]) if (member_way[index] == 0) push_keys(members[index], 256, 2);
    foreach (twin_parent[pair]) push_keys(twin_parent[pair][0], 256, 2);
    push_keys(twin_parent[0][1], 256, 2);
    foreach (blockers[index]) push_keys(blockers[index], 256, 2);
    push_idle(20);
    foreach (members[index]) if (member_way[index] == 1) push_keys(members[index], 256, 2);
    push_keys(twin_parent[1][1], 256, 2);
    drain_keys();
    write_settings(make_settings(4096, 1000000, 700), 1);
    if (current.number != 0) fail("bench: tables traffic of epoch 0 ran into the epoch end");

    // epoch 1: one child under every pair member, level by level, with the
    // crossing key of each spaced so that no insert request is dropped
    foreach (members[index]) children.push_back(pick_prefix(member_level[index] + 1, members[index]));
    foreach (twin_parent[pair]) twin_child[pair][0] = checked_prefix(registry.pick_twin(1, twin_parent[pair][0], twin_parent[pair][1], twin_child[pair][1]));
    wait_epoch(1);
    for (int level = 0; level < LEVELS - 1; level++) begin
      for (int round = 0; round < 3; round++) begin
        foreach (children[index]) begin
          if (member_level[index] != level) continue;
          push_key(children[index], 256);
          if (round == 2) push_idle(11);
        end
        if (level > 0) continue;
        foreach (twin_child[pair, index]) begin
          push_key(twin_child[pair][index], 256);
          if (round == 2) push_idle(11);
        end
      end
    end
    drain_keys();
    wait_marker(1);

    // a child is counted only if its parent kept its own table entry
    counted = 0;
    foreach (children[index]) begin
      if (record_count(books[1], children[index], member_level[index] + 1) == 768) begin
        counted++;
      end else begin
        fail($sformatf("tables: /%0d %016h below /%0d %016h (%s) reported with %0d units, expected 768",
                       16 * (member_level[index] + 2), children[index], 16 * (member_level[index] + 1), members[index],
                       member_text[index], record_count(books[1], children[index], member_level[index] + 1)));
      end
    end
    $display("tables: %0d of %0d children counted below their expanded parents", counted, children.size());

    // every twin reported, each under its own parent's table word
    foreach (twin_child[pair, index]) begin
      if (record_count(books[1], twin_child[pair][index], 1) != 768) begin
        fail($sformatf("tables: /32 %016h, twin of /32 %016h under /16s at %s, reported with %0d units, expected 768",
                       twin_child[pair][index], twin_child[pair][1 - index], twin_text[pair],
                       record_count(books[1], twin_child[pair][index], 1)));
      end
    end
    foreach (twin_child[pair]) begin
      $display("tables: /32s %016h and %016h reported with %0d and %0d units", twin_child[pair][0], twin_child[pair][1],
               record_count(books[1], twin_child[pair][0], 1), record_count(books[1], twin_child[pair][1], 1));
    end
    check_counters(values);
  endtask

  // overflow: more heavy prefixes than a level takes at /32, /48 and /64

  task automatic run_overflow();
    logic [63:0] chains [4][LEVELS];
    logic [63:0] chain [LEVELS];
    logic [63:0] heavy [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint lost;
    longint dropped;
    int expand_epoch;
    int missing;
    int wrong;
    int room;

    forget_prefixes();
    foreach (chains[index]) begin
      void'(pick_chain(chain));
      chains[index] = chain;
    end
    room = LEVEL_PREFIXES - $size(chains);
    bring_up(make_settings(4096, 600, 1000000));

    for (int level = 1; level < LEVELS; level++) begin
      // expand four chains down to the level above, one level per round
      expand_epoch = current.number;
      for (int round = 0; round < level; round++) begin
        foreach (chains[index]) push_keys(chains[index][LEVELS - 1], 256, 3);
        push_idle(20);
      end
      drain_keys();
      write_settings(make_settings(8192, 1000000, 800), 1);
      heavy.delete();
      for (int index = 0; index < 150; index++) heavy.push_back(pick_prefix(level, chains[index % 4][level - 1]));
      take_snapshot(earlier);
      if (current.number != expand_epoch) fail($sformatf("bench: overflow setup for /%0d ran into the epoch end", 16 * (level + 1)));

      // list the chains, then bring 150 new prefixes over the threshold on
      // spaced keys, so that a refusal or a loss is the only way to miss one
      wait_epoch(expand_epoch + 1);
      for (int round = 0; round < 4; round++) begin
        foreach (chains[index]) begin
          push_key(chains[index][LEVELS - 1], 256);
          if (round == 3) push_idle(11);
        end
      end
      for (int round = 0; round < 4; round++) begin
        foreach (heavy[index]) begin
          push_key(random_below(heavy[index], level), 256);
          if (round == 3) push_idle(11);
        end
      end
      drain_keys();
      write_settings(make_settings(4096, 600, 1000000), 1);
      wait_marker(expand_epoch + 1);
      take_snapshot(later);

      // every heavy prefix is reported exactly, or refused or lost and counted
      missing = 0;
      wrong = 0;
      foreach (heavy[index]) begin
        if (!has_record(books[expand_epoch + 1], heavy[index], level)) missing++;
        else if (record_count(books[expand_epoch + 1], heavy[index], level) != 1024) wrong++;
      end
      lost = later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES];
      dropped = later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED];
      $display("overflow: 150 heavy /%0d prefixes, %0d reported, %0d list losses and %0d dropped requests counted",
               16 * (level + 1), 150 - missing, lost, dropped);
      if (wrong > 0) fail($sformatf("overflow: %0d heavy /%0d prefixes reported with a count other than 1024", wrong, 16 * (level + 1)));
      if (missing > lost + dropped) fail($sformatf("overflow: %0d heavy /%0d prefixes missing, more than the losses counted", missing, 16 * (level + 1)));
      if (missing == 0) fail($sformatf("overflow: all 150 heavy /%0d prefixes reported, the level takes at most %0d", 16 * (level + 1), room));
      if (150 - missing > room) fail($sformatf("overflow: %0d heavy /%0d prefixes reported, more than the %0d that the level has room for",
                                               150 - missing, 16 * (level + 1), room));

      // The four chain prefixes of the level are taken first, and each heavy
      // prefix asks once, so the first 60 heavy ones are taken and every
      // later one is refused. A loss may give its place back.
      if (dropped > missing) fail($sformatf("overflow: COUNTER[6] rose by %0d, but only %0d heavy /%0d prefixes are missing",
                                            dropped, missing, 16 * (level + 1)));
      if (dropped > 150 - room) fail($sformatf("overflow: COUNTER[6] rose by %0d, more than the %0d heavy /%0d prefixes beyond the level's room",
                                               dropped, 150 - room, 16 * (level + 1)));
      if (dropped + lost < 150 - room) fail($sformatf("overflow: COUNTER[6] rose by %0d and COUNTER[3] by %0d, fewer than the %0d heavy /%0d prefixes beyond the level's room",
                                                      dropped, lost, 150 - room, 16 * (level + 1)));
    end
    begin
      longint values [COUNTERS];
      check_counters(values);
    end
  endtask

  // workload: sustained traffic at one key offered per cycle

  task automatic run_workload();
    logic [63:0] chain [LEVELS];
    longint keys;
    longint offered;
    longint offered_stalls;
    longint cycles;
    longint values [COUNTERS];
    int epochs = 6;

    // Four heavy chains, which flow_leaf repeats with a 4:3:2:1 weighting
    forget_prefixes();
    for (int index = 0; index < 4; index++) begin
      void'(pick_chain(chain));
      for (int slot = 0; slot < 64; slot++) if (slot * 10 / 64 >= (index == 0 ? 0 : index == 1 ? 4 : index == 2 ? 7 : 9)) flow_leaf[slot] = chain[3];
    end
    bring_up(make_settings(4096, 400, 1500));
    tail_quiet = 1;
    stream_mode = STREAM_WORKLOAD;
    wait_epoch(epochs);
    tail_quiet = 0;
    stream_mode = STREAM_OFF;

    keys = 0;
    offered = 0;
    offered_stalls = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      keys += books[epoch].keys;
      offered += books[epoch].offered;
      offered_stalls += books[epoch].offered_stalls;
    end
    cycles = books[epochs].start_cycle - books[0].start_cycle;
    wait_marker(epochs - 1);
    check_counters(values);
    $display("workload: %0d keys in %0d cycles over %0d epochs, %0d offered cycles in epochs, %0d split stalls",
             keys, cycles, epochs, offered, offered_stalls);
    $display("FIGURE keys_per_cycle %0.4f", real'(keys) / real'(cycles));
    $display("FIGURE keys_per_free_cycle %0.4f", real'(keys) / real'(offered - offered_stalls));
  endtask

  // late: twelve /64s that each ask for the list once, while listed /64s
  // under the same /48 ask in turn on every cycle
  // A late /64 takes 199 units and, 30 cycles later, the one unit that
  // brings it to the threshold, so that its second key is its only request.
  // The steady and late /64s together are exactly the prefixes that the
  // /64 level takes in an epoch.

  localparam int LATE_COUNT = 12;
  localparam int STEADY_COUNT = LEVEL_PREFIXES - LATE_COUNT;
  localparam int LATE_SPACING = 90;
  localparam int LATE_OFFSET = 40;
  localparam int LATE_GAP = 30;
  localparam int LATE_THRESHOLD = 200;

  task automatic run_late();
    logic [63:0] chain [LEVELS];
    logic [63:0] steady [STEADY_COUNT];
    logic [63:0] late [LATE_COUNT];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;
    longint lowest;
    longint highest;
    int turn;
    int phase;
    int missing;

    forget_prefixes();
    exact_mode = 1;
    void'(pick_chain(chain));
    foreach (steady[index]) steady[index] = pick_spread_prefix(3, chain[2]);
    foreach (late[index]) late[index] = pick_spread_prefix(3, chain[2]);
    log_keys = 1;
    bring_up(make_settings(20000, 1, LATE_THRESHOLD));
    take_snapshot(earlier);

    // expand the /16, /32 and /48 of one key, one level per key
    $display("late: /48 %016h expanded by three keys 70 cycles apart, %0d steady and %0d late /64s below it", chain[2],
             STEADY_COUNT, LATE_COUNT);
    repeat (3) begin
      push_key(chain[3], 1);
      push_idle(69);
    end

    // list the steady /64s, then run them in turn, with a late /64 in place
    // of a steady key twice in every 90 cycles
    foreach (steady[index]) push_key(steady[index], 256);
    turn = 0;
    for (int slot = 0; slot < LATE_COUNT * LATE_SPACING; slot++) begin
      phase = slot % LATE_SPACING;
      if (phase == LATE_OFFSET) begin
        push_key(late[slot / LATE_SPACING], LATE_THRESHOLD - 1);
      end else if (phase == LATE_OFFSET + LATE_GAP) begin
        push_key(late[slot / LATE_SPACING], 1);
      end else begin
        push_key(steady[slot % STEADY_COUNT], 1);
        turn++;
      end
    end
    drain_keys();
    if (current.number != 0) fail("bench: late traffic ran past epoch 0");
    $display("late: %0d steady keys and %0d late /64s done at cycle %0d of epoch 0", turn, LATE_COUNT,
             cycle - current.start_cycle);
    foreach (late[index]) begin
      if (book_count(current, 3, late[index]) != LATE_THRESHOLD) fail("bench: a late /64 missed its count");
    end

    wait_marker(0);
    take_snapshot(later);

    // every late /64 at exactly the threshold, with no descendants
    missing = 0;
    foreach (late[index]) begin
      count = record_count(books[0], late[index], 3);
      if (count != LATE_THRESHOLD) begin
        missing++;
        fail($sformatf("late: /64 %016h, flagged only by its key at cycle %0d of epoch 0, %s", late[index],
                       key_cycle(late[index], 1) - books[0].start_cycle,
                       count < 0 ? "not reported" : $sformatf("reported with %0d units", count)));
      end
    end
    $display("late: %0d of %0d late /64s reported with %0d units", LATE_COUNT - missing, LATE_COUNT, LATE_THRESHOLD);

    // steady /64s with the units taken
    lowest = COUNT_MAX;
    highest = 0;
    foreach (steady[index]) begin
      count = book_count(books[0], 3, steady[index]);
      if (count < lowest) lowest = count;
      if (count > highest) highest = count;
      if (record_count(books[0], steady[index], 3) != count) begin
        fail($sformatf("late: steady /64 %016h reported with %0d units, %0d taken", steady[index],
                       record_count(books[0], steady[index], 3), count));
      end
    end
    $display("late: steady /64s reported with %0d to %0d units", lowest, highest);

    // the whole epoch as the merge gives it, without help from the loss counters
    expected_merge(books[0], expected);
    if (compare_records("late epoch 0", expected, books[0].records)) begin
      $display("late: epoch 0 delivered the %0d records of the merge", expected.size());
    end
    $display("late: COUNTER[3] rose by %0d and COUNTER[6] by %0d over epoch 0",
             later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES],
             later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED]);
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("late: a list loss was counted in epoch 0");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("late: a report request was dropped in epoch 0");
    log_keys = 0;
    exact_mode = 0;
    check_counters(values);
  endtask

  // paths: late /64s among forty expanded paths that keep asking
  // Every key of a path raises four report flags, and a path's prefixes ask
  // again only after 160 requests of the others. Each late /64 sits under
  // the /48 of every third path and asks once, as in the late case.

  localparam int PATH_COUNT = 40;
  localparam int PATH_LATE_COUNT = 12;
  localparam int PATH_SLOTS = 1400;
  localparam int PATH_LATE_OFFSET = 20;
  localparam int PATH_LATE_SPACING = 100;

  task automatic run_forty_paths();
    logic [63:0] paths [PATH_COUNT][LEVELS];
    logic [63:0] late [PATH_LATE_COUNT];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;
    longint due;
    longint lowest;
    longint highest;
    logic [63:0] parent;
    int turn;
    int phase;
    int missing;
    int holding;

    // pick prefixes that share no table set, sketch entry or first list way
    forget_prefixes();
    exact_mode = 1;
    foreach (paths[index]) begin
      paths[index][0] = pick_spread_prefix(0, '0);
      for (int level = 1; level < LEVELS; level++) paths[index][level] = pick_spread_prefix(level, paths[index][level - 1]);
    end
    foreach (late[index]) late[index] = pick_spread_prefix(3, paths[3 * index][2]);
    log_cycle.delete();
    log_data.delete();
    log_keys = 1;
    ready_mode = READY_HIGH;
    bring_up(make_settings(20000, 1, LATE_THRESHOLD));
    take_snapshot(earlier);

    // expand every path one level a round
    $display("paths: %0d paths expanded to /48 in three rounds of one key each", PATH_COUNT);
    repeat (3) foreach (paths[index]) push_key(paths[index][LEVELS - 1], 1);

    // lift every path over the threshold, then run the paths in turn with
    // a late /64 in place of a path key twice in every 100 slots
    foreach (paths[index]) push_key(paths[index][LEVELS - 1], 256);
    for (int slot = 0; slot < PATH_SLOTS; slot++) begin
      turn = slot < PATH_LATE_OFFSET ? PATH_LATE_COUNT : (slot - PATH_LATE_OFFSET) / PATH_LATE_SPACING;
      phase = (slot - PATH_LATE_OFFSET) % PATH_LATE_SPACING;
      if (turn < PATH_LATE_COUNT && phase == 0) begin
        push_key(late[turn], LATE_THRESHOLD - 1);
      end else if (turn < PATH_LATE_COUNT && phase == LATE_GAP) begin
        push_key(late[turn], 1);
      end else begin
        push_key(paths[slot % PATH_COUNT][LEVELS - 1], 1);
      end
    end
    drain_keys();
    if (current.number != 0) fail("bench: paths traffic ran past epoch 0");
    $display("paths: %0d keys done at cycle %0d of epoch 0, %0d split stalls", current.keys, cycle - current.start_cycle,
             current.stalls_seen.size());
    foreach (late[index]) begin
      if (book_count(current, 3, late[index]) != LATE_THRESHOLD) fail("bench: a late /64 of the paths missed its count");
    end

    wait_marker(0);
    take_snapshot(later);
    expected_merge(books[0], expected);

    // every late /64 at exactly the threshold
    missing = 0;
    foreach (late[index]) begin
      count = record_count(books[0], late[index], 3);
      if (count != LATE_THRESHOLD) begin
        missing++;
        fail($sformatf("paths: late /64 %016h under path %0d, flagged only by its key at cycle %0d of epoch 0, %s", late[index],
                       3 * index, key_cycle(late[index], 1) - books[0].start_cycle,
                       count < 0 ? "not reported" : $sformatf("reported with %0d units", count)));
      end
    end
    $display("paths: %0d of %0d late /64s reported with %0d units", PATH_LATE_COUNT - missing, PATH_LATE_COUNT, LATE_THRESHOLD);

    // no /48 above a late /64 keeps its 200 units
    holding = 0;
    foreach (late[index]) begin
      parent = paths[3 * index][2];
      count = record_count(books[0], parent, 2);
      due = -1;
      foreach (expected[entry]) if (expected[entry][98:35] == parent && expected[entry][34:33] == 2) due = longint'(expected[entry][31:0]);
      if (count != due) begin
        holding++;
        fail($sformatf("paths: /48 %016h above late /64 %016h %s, expected %s", parent, late[index],
                       count < 0 ? "not reported" : $sformatf("reported with %0d units", count),
                       due < 0 ? "no record" : $sformatf("%0d units", due)));
      end
    end
    $display("paths: %0d of %0d /48s above a late /64 reported other than the merge gives", holding, PATH_LATE_COUNT);

    // path /64s with the units taken
    lowest = COUNT_MAX;
    highest = 0;
    foreach (paths[index]) begin
      count = book_count(books[0], 3, paths[index][3]);
      if (count < lowest) lowest = count;
      if (count > highest) highest = count;
      if (record_count(books[0], paths[index][3], 3) != count) begin
        fail($sformatf("paths: /64 %016h of path %0d reported with %0d units, %0d taken", paths[index][3], index,
                       record_count(books[0], paths[index][3], 3), count));
      end
    end
    $display("paths: path /64s reported with %0d to %0d units", lowest, highest);

    // the rest of the epoch as the merge gives it, once the late /64s are settled
    if (missing == 0 && holding == 0 && compare_records("paths epoch 0", expected, books[0].records)) begin
      $display("paths: epoch 0 delivered the %0d records of the merge", expected.size());
    end
    $display("paths: COUNTER[3] rose by %0d and COUNTER[6] by %0d over epoch 0",
             later[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES],
             later[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED]);
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("paths: a list loss was counted in epoch 0");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("paths: a report request was dropped in epoch 0");
    log_keys = 0;
    exact_mode = 0;
    ready_mode = READY_RANDOM;
    check_counters(values);
  endtask

  // first requests: forty new /16s on adjacent cycles, once in mid-epoch and
  // once just before the pause, each flagged by one key

  localparam int FIRST_COUNT = 40;
  localparam int FIRST_LENGTH = 8192;
  localparam int FIRST_MARGIN = 10;

  task automatic run_first_requests();
    logic [63:0] first [2][FIRST_COUNT];
    logic [98:0] expected [$];
    longint earlier [COUNTERS];
    longint middle [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;
    longint margin;
    int missing;

    // pick the /16s, each epoch's forty in first list ways of their own
    forget_prefixes();
    exact_mode = 1;
    foreach (first[epoch]) begin
      registry.list_users[0].delete();
      foreach (first[epoch][index]) first[epoch][index] = pick_spread_prefix(0, '0);
    end
    log_cycle.delete();
    log_data.delete();
    log_keys = 1;
    ready_mode = READY_HIGH;
    bring_up(make_settings(FIRST_LENGTH, COUNT_MAX, LATE_THRESHOLD));
    take_snapshot(earlier);

    // epoch 0: the burst in the middle
    wait_cycles(current.start_cycle + FIRST_LENGTH / 2 - cycle);
    foreach (first[0][index]) push_key(first[0][index], 256);
    drain_keys();
    $display("first requests: %0d /16s taken on adjacent cycles from cycle %0d of epoch 0", FIRST_COUNT,
             key_cycle(first[0][0], 0) - books[0].start_cycle);
    wait_marker(0);
    take_snapshot(middle);

    // epoch 1: the burst ends just before key_ready falls for the pause
    wait_epoch(1);
    wait_cycles(current.end_cycle - cycle - FIRST_COUNT - FIRST_MARGIN - 1);
    foreach (first[1][index]) push_key(first[1][index], 256);
    drain_keys();
    if (current.number != 1) fail("bench: first requests of epoch 1 ran past its end");
    margin = books[1].end_cycle - key_cycle(first[1][FIRST_COUNT - 1], 0);
    $display("first requests: %0d /16s taken on adjacent cycles, the last one %0d cycles before the pause of epoch 1",
             FIRST_COUNT, margin);
    if (margin < FIRST_MARGIN - 2 || margin > FIRST_MARGIN + 2) fail($sformatf("bench: last first request %0d cycles before the pause", margin));
    wait_marker(1);
    take_snapshot(later);

    // every /16 in its own epoch's records with its 256 units
    foreach (first[epoch]) begin
      missing = 0;
      foreach (first[epoch][index]) begin
        count = record_count(books[epoch], first[epoch][index], 0);
        if (count != 256) begin
          missing++;
          fail($sformatf("first requests: /16 %016h of epoch %0d, taken at cycle %0d, %s", first[epoch][index], epoch,
                         key_cycle(first[epoch][index], 0) - books[epoch].start_cycle,
                         count < 0 ? "not reported" : $sformatf("reported with %0d units", count)));
        end
      end
      $display("first requests: epoch %0d reported %0d of %0d /16s with 256 units", epoch, FIRST_COUNT - missing, FIRST_COUNT);
      expected.delete();
      expected_merge(books[epoch], expected);
      if (missing == 0) void'(compare_records($sformatf("first requests epoch %0d", epoch), expected, books[epoch].records));
    end

    // no request dropped or lost in either epoch
    $display("first requests: COUNTER[3] rose by %0d and %0d, COUNTER[6] by %0d and %0d over epochs 0 and 1",
             middle[COUNT_LIST_LOSSES] - earlier[COUNT_LIST_LOSSES], later[COUNT_LIST_LOSSES] - middle[COUNT_LIST_LOSSES],
             middle[COUNT_REQUESTS_DROPPED] - earlier[COUNT_REQUESTS_DROPPED],
             later[COUNT_REQUESTS_DROPPED] - middle[COUNT_REQUESTS_DROPPED]);
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("first requests: a list loss was counted");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("first requests: a report request was dropped");
    log_keys = 0;
    exact_mode = 0;
    ready_mode = READY_RANDOM;
    check_counters(values);
  endtask

  // held clear: a record streamed from way 0 beside a new word in way 1
  // report_ready is low from the end of epoch 0 until well into epoch 1, so
  // the streamer stops after the first few records of epoch 0. The /16s
  // ahead of `held` in the list's order keep its record waiting, and `late`,
  // whose both list sets are the way 0 set of `held`, is then inserted into
  // way 1 of that set. Emptying the word of `held` must leave `late` alone.

  localparam int HEAD_COUNT = 6;

  task automatic run_held_clear();
    logic [63:0] heads [HEAD_COUNT];
    logic [63:0] held;
    logic [63:0] late;
    logic [5:0] set;
    logic [5:0] other;
    longint earlier [COUNTERS];
    longint later [COUNTERS];
    longint values [COUNTERS];
    longint count;

    // pick the /16s by their list sets
    forget_prefixes();
    set = 6'($urandom_range(HEAD_COUNT + 2, 63));
    do other = 6'($urandom);
    while (other == set);
    held = checked_prefix(registry.pick_list_sets(0, '0, set, other));
    late = checked_prefix(registry.pick_list_sets(0, '0, set, set));
    foreach (heads[index]) begin
      do other = 6'($urandom);
      while (other == set);
      heads[index] = checked_prefix(registry.pick_list_sets(0, '0, 6'(index), other));
    end
    $display("held clear: /16 %016h in list set %0d of way 0, /16 %016h for way 1 of that set, %0d /16s ahead", held, set, late,
             HEAD_COUNT);

    // epoch 0: list the heads and `held`
    exact_mode = 1;
    bring_up(make_settings(4096, COUNT_MAX, 500));
    take_snapshot(earlier);
    foreach (heads[index]) push_keys(heads[index], 256, 2);
    push_keys(held, 256, 2);
    drain_keys();
    wait_cycles(current.end_cycle - cycle - 20);
    ready_mode = READY_LOW;

    // epoch 1: insert `late` while the record of `held` waits
    wait_epoch(1);
    push_idle(20);
    push_keys(late, 256, 2);
    drain_keys();
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    exact_mode = 0;
    wait_marker(1);
    take_snapshot(later);

    // every /16 of both epochs with its 512 units
    foreach (heads[index]) begin
      count = record_count(books[0], heads[index], 0);
      if (count != 512) fail($sformatf("held clear: /16 %016h of epoch 0 reported with %0d units, expected 512", heads[index], count));
    end
    count = record_count(books[0], held, 0);
    if (count != 512) fail($sformatf("held clear: /16 %016h of epoch 0 reported with %0d units, expected 512", held, count));
    count = record_count(books[1], late, 0);
    if (count != 512) begin
      fail($sformatf("held clear: /16 %016h of epoch 1, in way 1 of the set whose way 0 record was sent later, reported with %0d units, expected 512",
                     late, count));
    end
    $display("held clear: epochs 0 and 1 delivered %0d and %0d records, /16 %016h with %0d units", books[0].records.size(),
             books[1].records.size(), late, count);
    if (later[COUNT_LIST_LOSSES] != earlier[COUNT_LIST_LOSSES]) fail("held clear: a list loss was counted");
    if (later[COUNT_REQUESTS_DROPPED] != earlier[COUNT_REQUESTS_DROPPED]) fail("held clear: a report request was dropped");
    if (later[COUNT_REPORTS_DROPPED] != earlier[COUNT_REPORTS_DROPPED]) fail("held clear: a report was dropped");
    check_counters(values);
  endtask

  task automatic run_test(string name);
    case (name)
      "directed": start_watchdog(4.0e6);
      "saturation": start_watchdog(9.0e6);
      "resets": start_watchdog(4.0e6);
      "collisions": start_watchdog(2.0e6);
      default: start_watchdog(6.0e5);
    endcase
    case (name)
      "directed": run_directed();
      "collisions": run_collisions();
      "splits": begin
        run_splits();
        run_replacing_split();
      end
      "pause": run_pause();
      "capacity": begin
        run_capacity();
        run_crowded_list();
        run_queue_rows();
      end
      "config": run_config();
      "saturation": run_saturation();
      "ring": run_ring();
      "resets": run_resets();
      "review": begin
        run_review();
        run_late();
        run_forty_paths();
        run_first_requests();
        run_held_clear();
      end
      "tables": run_tables();
      "overflow": run_overflow();
      "workload": run_workload();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_len = '0;
    report_ready = 1'b0;
    ring_in = '0;
    ring_node_id = 4'd5;
    scan_en = 1'b0;
    scan_in = '0;
    ring_settings = default_settings();
    note_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    show_records = $test$plusargs("show_records");
    $display("lachute_tb: run %s, core clock %0.3f ns", test_name, core_period);
    run_test(test_name);
    finish_run();
  end

endmodule
