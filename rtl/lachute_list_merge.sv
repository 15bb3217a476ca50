// Bottom-up merge

module lachute_list_merge
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,

  input  logic                                                     start,
  input  logic                                                     epoch_bit,
  input  logic                                                     drop_reports,
  input  logic [30:0]                                              report_threshold,
  output logic [LEVELS-1:0]                                        pass_done,
  output logic [LEVELS-1:0]                                        pass_end,
  output logic                                                     finished,

  output logic                                                     query_valid,
  output logic [1:0]                                               query_level,
  output logic [63:0]                                              query_prefix,
  input  logic                                                     query_result_valid,
  input  logic [30:0]                                              query_result_value,

  output logic                                                     access,
  output logic [1:0]                                               ram_enable,
  output logic [1:0]                                               ram_write,
  output logic [1:0][LIST_ADDRESS_BITS-1:0]                        ram_address,
  output logic [1:0][LIST_WORD_BITS-1:0]                           ram_write_data,
  output logic                                                     stash_read,
  output logic [1:0]                                               stash_read_level,
  output logic                                                     stash_read_pair,
  input  logic [1:0][LIST_WORD_BITS-1:0]                           read_word,

  input  logic [LEVELS-1:0][STASH_ENTRIES-1:0][LIST_WORD_BITS-1:0] stash_word,
  output logic [LEVELS-1:0][STASH_ENTRIES-1:0]                     stash_write,
  output logic [LIST_WORD_BITS-1:0]                                stash_write_word,

  output logic                                                     ev_report_dropped
);

  // Entries 0 to 3 hold whole prefixes. Entries 4 to 7 hold 16 bits and are
  // used only in the /16 pass, which has no ancestor search and would
  // otherwise wait on the query latency.
  localparam int ENTRIES = 8;
  localparam int WIDE_ENTRIES = 4;
  localparam int LAST_ITEM = 65;
  localparam int OUTSTANDING = 16;
  localparam int CANDIDATES = 8;
  localparam int HISTORY = 2;
  localparam logic [1:0] KIND_STASH = 2'd2;

  typedef struct packed {
    logic [63:0] prefix;
    logic        epoch;
    logic        pending;
    logic [30:0] estimate;
    logic [30:0] sum;
  } list_word_t;

  // ancestor location: kind (way 0, way 1, stash), level, set or stash entry
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] level;
    logic [5:0] index;
  } target_t;

  function automatic logic [63:0] level_mask(input logic [1:0] level_index);
    unique case (level_index)
      2'd0: return 64'hffff_0000_0000_0000;
      2'd1: return 64'hffff_ffff_0000_0000;
      2'd2: return 64'hffff_ffff_ffff_0000;
      default: return 64'hffff_ffff_ffff_ffff;
    endcase
  endfunction

  function automatic logic [30:0] add_saturated(input logic [30:0] left, input logic [30:0] right);
    logic [31:0] total;
    total = {1'b0, left} + {1'b0, right};
    return total[31] ? COUNT_MAX : total[30:0];
  endfunction

  // pass sequence

  logic       active;
  logic [1:0] level;
  logic       pass_start;
  logic       level_done;
  logic       queries_sent;
  logic       queries_done;
  logic [2:0] last_entry;

  assign last_entry = (level == 2'd0) ? 3'(ENTRIES - 1) : 3'(WIDE_ENTRIES - 1);

  // entries, one per set or stash pair

  logic [ENTRIES-1:0]      entry_used;
  logic [ENTRIES-1:0]      entry_filled;
  logic [ENTRIES-1:0]      entry_written;
  logic [ENTRIES-1:0]      entry_stash;
  logic [5:0]              entry_index [ENTRIES];
  logic [ENTRIES-1:0][1:0] slot_candidate;
  logic [ENTRIES-1:0][1:0] slot_clear;
  logic [ENTRIES-1:0][1:0] slot_resolved;
  logic [ENTRIES-1:0][1:0] slot_pending;
  logic [ENTRIES-1:0][1:0] slot_taken;
  logic [63:0]             wide_prefix [WIDE_ENTRIES][2];
  logic [15:0]             narrow_prefix [ENTRIES-WIDE_ENTRIES][2];
  logic [30:0]             slot_estimate [ENTRIES][2];
  logic [30:0]             slot_sum [ENTRIES][2];

  logic [2:0]              allocate_pointer;
  logic [2:0]              writeback_pointer;
  logic [2:0]              free_pointer;
  logic [3:0]              entry_count;

  function automatic logic [63:0] slot_prefix(input logic [2:0] entry, input logic slot);
    if (entry < 3'(WIDE_ENTRIES)) begin
      return wide_prefix[entry[1:0]][slot];
    end
    return {narrow_prefix[entry[1:0]][slot], 48'h0};
  endfunction

  // scan

  logic [6:0] scan_item;
  logic       scan_done;
  logic       scan_gap;
  logic       scan_ready;
  logic [1:0] fill_valid;
  logic [2:0] fill_entry [2];
  list_word_t [1:0] fill_word;
  logic [1:0] fill_candidate;
  logic [1:0] fill_clear;

  assign scan_ready = active && !scan_done && !scan_gap
                      && entry_count != ((level == 2'd0) ? 4'(ENTRIES) : 4'(WIDE_ENTRIES));

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      fill_word[slot] = read_word[slot];
      fill_candidate[slot] = fill_word[slot].estimate != '0 && !fill_word[slot].pending
                             && fill_word[slot].epoch == epoch_bit;
      fill_clear[slot] = fill_word[slot].estimate != '0 && !fill_word[slot].pending
                         && fill_word[slot].epoch != epoch_bit;
    end
  end

  // queries and results

  logic        hold_valid;
  logic [63:0] hold_prefix;
  logic [3:0]  hold_id;
  logic        query_push;
  logic [3:0]  query_id;

  logic [3:0]  outstanding_id [OUTSTANDING];
  logic [3:0]  outstanding_read;
  logic [3:0]  outstanding_write;
  logic [4:0]  outstanding_count;

  logic        result_valid;
  logic [3:0]  result_id;
  logic [30:0] result_estimate;
  logic [30:0] result_sum;

  logic        resolve_valid;
  logic [3:0]  resolve_id;
  logic [30:0] resolve_estimate;
  logic [30:0] resolve_sum;
  logic [30:0] resolve_condition;
  logic        resolve_saturated;
  logic [31:0] difference;

  logic        reported;
  logic        keep_pending;
  logic [30:0] new_estimate;
  logic [30:0] new_sum;

  // ancestor search

  logic [2:0]  candidate_id [CANDIDATES];
  logic [2:0]  candidate_read;
  logic [2:0]  candidate_write;
  logic [3:0]  candidate_count;
  logic        candidate_push;
  logic        candidate_take;
  logic [2:0]  take_id;

  logic        issue_valid;
  logic [63:0] issue_prefix;
  logic [30:0] issue_value;
  logic [1:0]  issue_next;
  logic [1:0][2:0][LIST_SET_BITS-1:0] issue_set;
  logic        issue_grant;

  logic [1:0]  probe_valid;
  logic [1:0]  probe_first;
  logic [1:0]  probe_last;
  logic [1:0]  probe_level [2];
  logic [63:0] probe_prefix [2];
  logic [30:0] probe_value [2];
  logic [1:0][LIST_SET_BITS-1:0] probe_set [2];

  logic [63:0]             ancestor_prefix;
  list_word_t              probe_word [2];
  logic [1:0]              way_match;
  logic [2:0][STASH_ENTRIES-1:0] level_stash_match;
  logic [STASH_ENTRIES-1:0] stash_match;
  logic                    probe_found;
  target_t                 probe_target;
  logic [30:0]             probe_estimate;
  logic [30:0]             probe_sum;

  logic        search_done;
  logic        search_found;
  target_t     search_target;
  logic [63:0] search_prefix;
  logic [30:0] search_estimate;
  logic [30:0] search_sum;
  logic [30:0] search_value;

  logic        add_valid;
  target_t     add_target;
  logic [63:0] add_prefix;
  logic [30:0] add_estimate;
  logic [30:0] add_base;
  logic [30:0] add_value;
  logic        add_youngest;
  logic [30:0] add_total;
  logic [30:0] forward_sum;

  logic        update_valid;
  logic        update_pending;
  target_t     update_target;
  logic [63:0] update_prefix;
  logic [30:0] update_estimate;
  logic [30:0] update_sum;
  logic [LIST_WORD_BITS-1:0] update_word;

  logic [HISTORY-1:0] history_valid;
  target_t     history_target [HISTORY];
  logic [30:0] history_sum [HISTORY];

  logic        ancestor_idle;

  // set write-back

  logic        writeback_ready;
  logic [1:0]  writeback_slots;
  logic        writeback_ram;
  logic        writeback_none;
  logic        writeback_done;
  logic [1:0]  writeback_progress;
  logic [1:0]  writeback_remaining;
  logic        writeback_stash_slot;
  logic        writeback_stash_write;
  logic        update_stash;
  list_word_t [1:0] writeback_word;
  logic        free_ready;

  // list access, ancestor updates first

  logic update_ram;
  logic grant_update;
  logic grant_writeback;
  logic grant_scan;

  assign update_ram = update_pending && update_target.kind != KIND_STASH;
  assign grant_update = update_ram;
  assign grant_writeback = writeback_ram && !update_ram;
  assign grant_scan = scan_ready && !update_ram && !writeback_ram;
  assign issue_grant = issue_valid && !update_ram && !writeback_ram && !scan_ready;
  assign access = update_pending || writeback_ram || writeback_stash_write || scan_ready || issue_valid;

  assign update_word = {update_prefix, epoch_bit, 1'b0, update_estimate, update_sum};

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      ram_enable[way] = (grant_update && update_target.kind == 2'(way))
                        || (grant_writeback && writeback_slots[way])
                        || (grant_scan && !scan_item[6])
                        || issue_grant;
      ram_write[way] = grant_update || grant_writeback;
      if (grant_update) begin
        ram_address[way] = {update_target.level, update_target.index};
      end else if (grant_writeback) begin
        ram_address[way] = {level, entry_index[writeback_pointer]};
      end else if (grant_scan) begin
        ram_address[way] = {level, scan_item[5:0]};
      end else begin
        ram_address[way] = {issue_next, issue_set[way][issue_next]};
      end
      ram_write_data[way] = grant_update ? update_word : writeback_word[way];
    end
  end

  assign stash_read = grant_scan && scan_item[6];
  assign stash_read_level = level;
  assign stash_read_pair = scan_item[0];

  // pass sequence

  assign queries_done = scan_done && fill_valid == '0 && !hold_valid && outstanding_count == '0;
  assign ancestor_idle = candidate_count == '0 && !issue_valid && probe_valid == '0 && !search_done
                         && !add_valid && !update_pending;
  assign level_done = active && queries_sent && entry_count == '0 && ancestor_idle
                      && !result_valid && !resolve_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      level <= 2'd3;
      queries_sent <= 1'b0;
      pass_done <= '0;
      pass_end <= '0;
      finished <= 1'b0;
    end else begin
      pass_done <= '0;
      pass_end <= '0;
      finished <= 1'b0;
      if (start) begin
        active <= 1'b1;
        level <= 2'd3;
        queries_sent <= 1'b0;
      end else if (level_done) begin
        pass_end[level] <= 1'b1;
        queries_sent <= 1'b0;
        if (level == 2'd0) begin
          active <= 1'b0;
          finished <= 1'b1;
        end else begin
          level <= level - 1'b1;
        end
      end else if (active && queries_done && !queries_sent) begin
        pass_done[level] <= 1'b1;
        queries_sent <= 1'b1;
      end
    end
  end

  assign pass_start = start || (level_done && level != 2'd0);

  // scan sets, then the stash pairs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_item <= '0;
      scan_done <= 1'b1;
      scan_gap <= 1'b0;
      fill_valid <= '0;
    end else begin
      scan_gap <= grant_scan;
      fill_valid <= {fill_valid[0], grant_scan};
      if (pass_start) begin
        scan_item <= '0;
        scan_done <= 1'b0;
      end else if (grant_scan) begin
        scan_item <= scan_item + 1'b1;
        scan_done <= scan_item == 7'(LAST_ITEM);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_entry[0] <= allocate_pointer;
    fill_entry[1] <= fill_entry[0];
  end

  // entry bookkeeping

  assign writeback_slots = slot_candidate[writeback_pointer] | slot_clear[writeback_pointer];
  assign writeback_ready = entry_used[writeback_pointer] && entry_filled[writeback_pointer] && !entry_written[writeback_pointer]
                     && (slot_candidate[writeback_pointer] & ~slot_resolved[writeback_pointer]) == '0;
  assign writeback_ram = writeback_ready && !entry_stash[writeback_pointer] && writeback_slots != '0;
  assign writeback_none = writeback_ready && writeback_slots == '0;

  // A stash pair is written back one entry per cycle on the stash write bus,
  // after any ancestor update that needs the bus.
  assign update_stash = update_pending && update_target.kind == KIND_STASH;
  assign writeback_remaining = writeback_slots & ~writeback_progress;
  assign writeback_stash_slot = !writeback_remaining[0];
  assign writeback_stash_write = writeback_ready && entry_stash[writeback_pointer] && writeback_remaining != '0 && !update_stash;
  assign writeback_done = writeback_none || grant_writeback
                    || (writeback_stash_write && (writeback_remaining & ~(2'b01 << writeback_stash_slot)) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start || writeback_done) begin
      writeback_progress <= '0;
    end else if (writeback_stash_write) begin
      writeback_progress[writeback_stash_slot] <= 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      writeback_word[slot] = '0;
      if (slot_candidate[writeback_pointer][slot]) begin
        writeback_word[slot].prefix = slot_prefix(writeback_pointer, 1'(slot));
        writeback_word[slot].epoch = epoch_bit;
        writeback_word[slot].pending = slot_pending[writeback_pointer][slot];
        writeback_word[slot].estimate = slot_estimate[writeback_pointer][slot];
        writeback_word[slot].sum = slot_sum[writeback_pointer][slot];
      end
    end
  end

  assign free_ready = entry_used[free_pointer] && entry_written[free_pointer]
                      && (level == 2'd0 || (slot_candidate[free_pointer] & ~slot_taken[free_pointer]) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      writeback_pointer <= '0;
      free_pointer <= '0;
      entry_count <= '0;
    end else if (pass_start) begin
      allocate_pointer <= '0;
      writeback_pointer <= '0;
      free_pointer <= '0;
      entry_count <= '0;
    end else begin
      if (grant_scan) begin
        allocate_pointer <= (allocate_pointer == last_entry) ? '0 : allocate_pointer + 1'b1;
      end
      if (writeback_done) begin
        writeback_pointer <= (writeback_pointer == last_entry) ? '0 : writeback_pointer + 1'b1;
      end
      if (free_ready) begin
        free_pointer <= (free_pointer == last_entry) ? '0 : free_pointer + 1'b1;
      end
      entry_count <= entry_count + 4'(grant_scan) - 4'(free_ready);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    // entry flags
    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        entry_used[entry] <= 1'b0;
      end else if (grant_scan && allocate_pointer == 3'(entry)) begin
        entry_used[entry] <= 1'b1;
        entry_filled[entry] <= 1'b0;
        entry_written[entry] <= 1'b0;
        entry_stash[entry] <= scan_item[6];
        entry_index[entry] <= scan_item[5:0];
        slot_resolved[entry] <= '0;
        slot_taken[entry] <= '0;
      end else begin
        if (free_ready && free_pointer == 3'(entry)) begin
          entry_used[entry] <= 1'b0;
        end
        if (fill_valid[1] && fill_entry[1] == 3'(entry)) begin
          entry_filled[entry] <= 1'b1;
          slot_candidate[entry] <= fill_candidate;
          slot_clear[entry] <= fill_clear;
        end
        if (writeback_done && writeback_pointer == 3'(entry)) begin
          entry_written[entry] <= 1'b1;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (resolve_valid && resolve_id == {3'(entry), 1'(slot)}) begin
            slot_resolved[entry][slot] <= 1'b1;
            slot_pending[entry][slot] <= keep_pending;
          end
          if (entry < WIDE_ENTRIES && candidate_take && take_id == 3'(entry * 2 + slot)) begin
            slot_taken[entry][slot] <= 1'b1;
          end
        end
      end
    end

    // entry data
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill_valid[1] && fill_entry[1] == 3'(entry)) begin
          slot_sum[entry][slot] <= fill_word[slot].sum;
        end else if (resolve_valid && resolve_id == {3'(entry), 1'(slot)}) begin
          slot_sum[entry][slot] <= new_sum;
        end
        if (resolve_valid && resolve_id == {3'(entry), 1'(slot)}) begin
          slot_estimate[entry][slot] <= new_estimate;
        end
      end
    end

    if (entry < WIDE_ENTRIES) begin : g_wide
      always_ff @(posedge clk) begin
        if (fill_valid[1] && fill_entry[1] == 3'(entry)) begin
          wide_prefix[entry][0] <= fill_word[0].prefix;
          wide_prefix[entry][1] <= fill_word[1].prefix;
        end
      end
    end else begin : g_narrow
      always_ff @(posedge clk) begin
        if (fill_valid[1] && fill_entry[1] == 3'(entry)) begin
          narrow_prefix[entry-WIDE_ENTRIES][0] <= fill_word[0].prefix[63:48];
          narrow_prefix[entry-WIDE_ENTRIES][1] <= fill_word[1].prefix[63:48];
        end
      end
    end
  end

  // issue queries, the second candidate of a set one cycle later

  always_comb begin
    query_push = 1'b0;
    query_id = hold_id;
    if (fill_valid[1] && fill_candidate != '0) begin
      query_push = 1'b1;
      query_id = {fill_entry[1], !fill_candidate[0]};
    end else if (hold_valid) begin
      query_push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      query_valid <= query_push;
      hold_valid <= fill_valid[1] && fill_candidate == 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    query_level <= level;
    if (fill_valid[1] && fill_candidate != '0) begin
      query_prefix <= fill_candidate[0] ? fill_word[0].prefix : fill_word[1].prefix;
    end else if (hold_valid) begin
      query_prefix <= hold_prefix;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid[1]) begin
      hold_prefix <= fill_word[1].prefix;
      hold_id <= {fill_entry[1], 1'b1};
    end
  end

  // Results return in order, so the slot of each query waits in a queue.
  always_ff @(posedge clk) begin
    if (query_push) begin
      outstanding_id[outstanding_write] <= query_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_read <= '0;
      outstanding_write <= '0;
      outstanding_count <= '0;
    end else begin
      if (query_push) begin
        outstanding_write <= outstanding_write + 1'b1;
      end
      if (query_result_valid) begin
        outstanding_read <= outstanding_read + 1'b1;
      end
      outstanding_count <= outstanding_count + 5'(query_push) - 5'(query_result_valid);
    end
  end

  // register the result with the descendant sum of its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      result_valid <= query_result_valid;
      resolve_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_id <= outstanding_id[outstanding_read];
    result_estimate <= query_result_value;
    result_sum <= slot_sum[outstanding_id[outstanding_read][3:1]][outstanding_id[outstanding_read][0]];
  end

  // conditioned count, clamped at zero
  assign difference = {1'b0, result_estimate} - {1'b0, result_sum};

  always_ff @(posedge clk) begin
    resolve_id <= result_id;
    resolve_estimate <= result_estimate;
    resolve_sum <= result_sum;
    resolve_condition <= difference[31] ? '0 : difference[30:0];
    resolve_saturated <= result_estimate == COUNT_MAX;
  end

  // A saturated candidate is reported even with a count of zero. Its count
  // is raised to 1 so that the record differs from an epoch marker and the
  // word does not read as empty.
  assign reported = resolve_saturated || resolve_condition >= report_threshold;
  assign keep_pending = reported && !drop_reports;
  assign new_estimate = !keep_pending ? resolve_estimate
                        : (resolve_condition == '0) ? 31'd1 : resolve_condition;
  assign new_sum = reported ? resolve_estimate : resolve_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_report_dropped <= 1'b0;
    end else begin
      ev_report_dropped <= resolve_valid && reported && drop_reports;
    end
  end

  // resolved candidates wait for the ancestor search

  assign candidate_push = resolve_valid && level != 2'd0;
  assign take_id = candidate_id[candidate_read];

  always_ff @(posedge clk) begin
    if (candidate_push) begin
      candidate_id[candidate_write] <= {resolve_id[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_read <= '0;
      candidate_write <= '0;
      candidate_count <= '0;
    end else begin
      if (candidate_push) begin
        candidate_write <= candidate_write + 1'b1;
      end
      if (candidate_take) begin
        candidate_read <= candidate_read + 1'b1;
      end
      candidate_count <= candidate_count + 4'(candidate_push) - 4'(candidate_take);
    end
  end

  // issue one read of both ways per ancestor level

  assign candidate_take = candidate_count != '0 && (!issue_valid || (issue_grant && issue_next == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      issue_valid <= 1'b0;
    end else if (candidate_take) begin
      issue_valid <= 1'b1;
    end else if (issue_grant && issue_next == 2'd0) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take) begin
      issue_prefix <= wide_prefix[take_id[2:1]][take_id[0]];
      issue_value <= slot_sum[{1'b0, take_id[2:1]}][take_id[0]];
      issue_next <= level - 1'b1;
      for (int way = 0; way < 2; way++) begin
        for (int ancestor = 0; ancestor < 3; ancestor++) begin
          issue_set[way][ancestor] <= list_hash(way, wide_prefix[take_id[2:1]][take_id[0]]
                                                     & level_mask(2'(ancestor)));
        end
      end
    end else if (issue_grant) begin
      issue_next <= issue_next - 1'b1;
    end
  end

  // carry the candidate along with its reads
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      probe_valid <= '0;
    end else begin
      probe_valid <= {probe_valid[0], issue_grant};
    end
  end

  always_ff @(posedge clk) begin
    probe_first[0] <= issue_next == level - 1'b1;
    probe_last[0] <= issue_next == 2'd0;
    probe_level[0] <= issue_next;
    probe_prefix[0] <= issue_prefix;
    probe_value[0] <= issue_value;
    probe_set[0][0] <= issue_set[0][issue_next];
    probe_set[0][1] <= issue_set[1][issue_next];
    probe_first[1] <= probe_first[0];
    probe_last[1] <= probe_last[0];
    probe_level[1] <= probe_level[0];
    probe_prefix[1] <= probe_prefix[0];
    probe_value[1] <= probe_value[0];
    probe_set[1] <= probe_set[0];
  end

  // compare both ways and the stash of the ancestor level
  assign ancestor_prefix = probe_prefix[1] & level_mask(probe_level[1]);

  // Stash entries hold only the prefix bits of their level, so each level is
  // compared at its own width and the level is chosen afterwards.
  for (genvar stash_level = 0; stash_level < 3; stash_level++) begin : g_stash_level
    localparam int WIDTH = 16 * (stash_level + 1);
    for (genvar index = 0; index < STASH_ENTRIES; index++) begin : g_stash_entry
      // The descendant sum takes no part in the compare.
      /* verilator lint_off UNUSEDSIGNAL */
      list_word_t entry;
      /* verilator lint_on UNUSEDSIGNAL */
      assign entry = stash_word[stash_level][index];
      assign level_stash_match[stash_level][index] = entry.estimate != '0 && !entry.pending
                                                     && entry.epoch == epoch_bit
                                                     && entry.prefix[63 -: WIDTH] == probe_prefix[1][63 -: WIDTH];
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      probe_word[way] = read_word[way];
      way_match[way] = probe_word[way].estimate != '0 && !probe_word[way].pending
                       && probe_word[way].epoch == epoch_bit && probe_word[way].prefix == ancestor_prefix;
    end
    stash_match = (probe_level[1] == 2'd3) ? '0 : level_stash_match[probe_level[1]];

    probe_found = way_match != '0 || stash_match != '0;
    probe_target.level = probe_level[1];
    probe_target.kind = KIND_STASH;
    probe_target.index = '0;
    probe_estimate = '0;
    probe_sum = '0;
    for (int index = STASH_ENTRIES - 1; index >= 0; index--) begin
      if (stash_match[index]) begin
        probe_target.index = 6'(index);
        probe_estimate = stash_word[probe_level[1]][index][61:31];
        probe_sum = stash_word[probe_level[1]][index][30:0];
      end
    end
    for (int way = 1; way >= 0; way--) begin
      if (way_match[way]) begin
        probe_target.kind = 2'(way);
        probe_target.index = probe_set[1][way];
        probe_estimate = probe_word[way].estimate;
        probe_sum = probe_word[way].sum;
      end
    end
  end

  // keep the first ancestor found, nearest level first
  always_ff @(posedge clk) begin
    if (probe_valid[1] && (probe_first[1] || !search_found)) begin
      search_found <= probe_found;
      search_target <= probe_target;
      search_prefix <= ancestor_prefix;
      search_estimate <= probe_estimate;
      search_sum <= probe_sum;
    end
    if (probe_valid[1] && probe_first[1]) begin
      search_value <= probe_value[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      search_done <= 1'b0;
    end else begin
      search_done <= probe_valid[1] && probe_last[1];
    end
  end

  // Updates of earlier candidates may not have reached the macro when this
  // candidate read it. In the /32 pass up to four can be missing, the newest
  // of them still in the adder, so the last update and two older ones are
  // kept and searched, newest first. Passes with more reads miss fewer.
  always_comb begin
    forward_sum = search_sum;
    for (int index = HISTORY - 1; index >= 0; index--) begin
      if (history_valid[index] && history_target[index] == search_target) begin
        forward_sum = history_sum[index];
      end
    end
    if (update_valid && update_target == search_target) begin
      forward_sum = update_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= search_done && search_found;
    end
  end

  always_ff @(posedge clk) begin
    add_target <= search_target;
    add_prefix <= search_prefix;
    add_estimate <= search_estimate;
    add_value <= search_value;
    add_base <= forward_sum;
    add_youngest <= add_valid && add_target == search_target;
  end

  // add to the ancestor descendant sum
  assign add_total = add_saturated(add_youngest ? update_sum : add_base, add_value);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      update_valid <= 1'b0;
      update_pending <= 1'b0;
      history_valid <= '0;
    end else begin
      update_pending <= add_valid;
      if (add_valid) begin
        update_valid <= 1'b1;
        history_valid <= {history_valid[HISTORY-2:0], update_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      update_target <= add_target;
      update_prefix <= add_prefix;
      update_estimate <= add_estimate;
      update_sum <= add_total;
      history_target[0] <= update_target;
      history_sum[0] <= update_sum;
      for (int index = 1; index < HISTORY; index++) begin
        history_target[index] <= history_target[index-1];
        history_sum[index] <= history_sum[index-1];
      end
    end
  end

  // stash writes: ancestor updates, then the set write-back of a stash pair

  assign stash_write_word = update_stash ? update_word : writeback_word[writeback_stash_slot];

  always_comb begin
    for (int stash_level = 0; stash_level < LEVELS; stash_level++) begin
      for (int index = 0; index < STASH_ENTRIES; index++) begin
        stash_write[stash_level][index] = (update_stash && update_target.level == 2'(stash_level)
                                           && update_target.index == 6'(index))
                                          || (writeback_stash_write && level == 2'(stash_level)
                                              && {entry_index[writeback_pointer][0], writeback_stash_slot} == 2'(index));
      end
    end
  end

endmodule
