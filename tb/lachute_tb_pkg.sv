// lachute testbench definitions

package lachute_tb_pkg;

  import lachute_hash_pkg::*;

  // interface figures from the specification
  localparam int LEVELS = 4;
  localparam int ROWS = 4;
  localparam longint COUNT_MAX = 64'h7fff_ffff;
  localparam int SPLIT_STALL_CYCLE = 12;
  localparam int SPLIT_WINDOW = 13;
  localparam int PAUSE_LIMIT = 2048;
  localparam int LEVEL_PREFIXES = 64;
  localparam int STASH_ENTRIES = 4;
  localparam int MERGE_START_DELAY = 13;
  localparam int DRAIN_LIMIT = 580;
  localparam longint EPOCH_LENGTH_FLOOR = 4096;
  localparam int CORE_RESET_CLOCKS = 32;
  localparam int RING_RESET_CLOCKS = 3;
  localparam int CORE_RESET_TAKE = 3;
  localparam int RING_RESET_TAKE = 3;
  localparam int RING_RELEASE_LIMIT = 4;
  localparam int READY_LIMIT = 281;
  localparam real SETTINGS_DELAY = 100.0;
  localparam real RING_PERIOD = 10.0;

  // register map
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_EPOCH_LENGTH = 10'h004;
  localparam logic [9:0] ADDRESS_SPLIT = 10'h005;
  localparam logic [9:0] ADDRESS_REPORT = 10'h006;
  localparam logic [9:0] ADDRESS_SNAPSHOT = 10'h008;
  localparam logic [9:0] ADDRESS_COUNTER = 10'h010;
  localparam logic [31:0] ID_VALUE = 32'h4c48_4801;
  localparam logic [31:0] EPOCH_LENGTH_DEFAULT = 32'd1_060_000;
  localparam logic [31:0] SPLIT_DEFAULT = 32'd9_765;
  localparam logic [31:0] REPORT_DEFAULT = 32'd39_062;

  // counter numbers
  localparam int COUNT_KEYS = 0;
  localparam int COUNT_SPLITS = 1;
  localparam int COUNT_SPLITS_DROPPED = 2;
  localparam int COUNT_LIST_LOSSES = 3;
  localparam int COUNT_REPORTS = 4;
  localparam int COUNT_SATURATED = 5;
  localparam int COUNT_REQUESTS_DROPPED = 6;
  localparam int COUNT_REPORTS_DROPPED = 7;
  localparam int COUNT_EPOCHS = 8;
  localparam int COUNTERS = 9;

  // ring operations
  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  typedef struct packed {
    logic [31:0] length;
    logic [30:0] split;
    logic [30:0] report;
  } settings_t;

  typedef struct {
    bit idle;
    logic [13:0] length;
    logic [63:0] data;
  } key_entry_t;

  function automatic settings_t default_settings();
    settings_t value;
    value.length = EPOCH_LENGTH_DEFAULT;
    value.split = SPLIT_DEFAULT[30:0];
    value.report = REPORT_DEFAULT[30:0];
    return value;
  endfunction

  function automatic longint effective_length(settings_t value);
    longint length;
    length = longint'(value.length);
    if (length < EPOCH_LENGTH_FLOOR) length = EPOCH_LENGTH_FLOOR;
    return length;
  endfunction

  function automatic longint effective_report(settings_t value);
    if (value.report == 0) return 1;
    return longint'(value.report);
  endfunction

  function automatic logic [63:0] level_mask(int level);
    return ~64'd0 << (64 - 16 * (level + 1));
  endfunction

  function automatic logic [63:0] prefix_of(logic [63:0] key, int level);
    return key & level_mask(level);
  endfunction

  function automatic bit is_below(logic [63:0] child, int child_level, logic [63:0] parent, int parent_level);
    return child_level > parent_level && prefix_of(child, parent_level) == parent;
  endfunction

  function automatic longint units_of(logic [13:0] length);
    if (length == 0) return 1;
    return (longint'(length) + 63) / 64;
  endfunction

  function automatic logic [13:0] length_of(int units);
    return 14'(units * 64);
  endfunction

  // record fields
  function automatic logic [98:0] make_record(logic [63:0] prefix, int level, bit saturated, longint count);
    return {prefix, 2'(level), saturated, 32'(count)};
  endfunction

  function automatic bit is_marker(logic [98:0] record);
    return record[32] && record[31:0] == 0;
  endfunction

  function automatic string record_text(logic [98:0] record);
    if (is_marker(record)) return $sformatf("marker %0d", record[66:35]);
    return $sformatf("/%0d %016h count %0d%s", 16 * (record[34:33] + 1), record[98:35], record[31:0],
                     record[32] ? " saturated" : "");
  endfunction

  function automatic longint add_saturating(longint a, longint b);
    if (a + b > COUNT_MAX) return COUNT_MAX;
    return a + b;
  endfunction

  // One epoch as seen at the ports: keys taken, splits expected and
  // seen, and the records that arrived before its marker.
  class epoch_book;
    int number;
    longint start_cycle;
    longint end_cycle;
    longint pause_cycle;
    settings_t settings;
    bit settings_uncertain;
    bit exact;
    bit paused;
    bit closed;
    int keys;
    int tail_keys;
    longint offered;
    longint offered_stalls;
    longint unsigned lower [LEVELS][bit [63:0]];
    bit seen [LEVELS][bit [63:0]];
    bit decided [LEVELS-1][bit [63:0]];
    longint land [LEVELS-1][bit [63:0]];
    longint stalls_expected [$];
    longint stalls_seen [$];
    logic [98:0] records [$];

    function new(int number, longint start_cycle, settings_t settings, bit uncertain, bit exact);
      this.number = number;
      this.start_cycle = start_cycle;
      this.settings = settings;
      this.settings_uncertain = uncertain;
      this.exact = exact;
      this.end_cycle = start_cycle + effective_length(settings);
      this.paused = 0;
      this.closed = 0;
      this.keys = 0;
      this.tail_keys = 0;
      this.offered = 0;
      this.offered_stalls = 0;
    endfunction

    function longint unsigned count(int level, logic [63:0] prefix);
      if (lower[level].exists(prefix)) return lower[level][prefix];
      return 0;
    endfunction

    function void add(int level, logic [63:0] prefix, longint unsigned units);
      if (lower[level].exists(prefix)) lower[level][prefix] += units;
      else lower[level][prefix] = units;
    endfunction
  endclass

  // Prefixes a test has placed, so that new ones avoid their sketch entries
  // and table addresses. Kept in a class because its methods are not inlined
  // at every call site.
  class prefix_registry;
    bit row_users [LEVELS][ROWS][int];
    bit table_users [LEVELS-1][int];
    bit list_users [LEVELS][int];

    function void forget();
      foreach (row_users[level, row]) row_users[level][row].delete();
      foreach (table_users[level]) table_users[level].delete();
      foreach (list_users[level]) list_users[level].delete();
    endfunction

    function bit table_free(int level, logic [63:0] prefix);
      if (level >= LEVELS - 1) return 1;
      if (table_users[level].exists(int'(table_hash(2 * level, prefix)))) return 0;
      if (table_users[level].exists(256 + int'(table_hash(2 * level + 1, prefix)))) return 0;
      return 1;
    endfunction

    function bit free(int level, logic [63:0] prefix);
      for (int row = 0; row < ROWS; row++) if (row_users[level][row].exists(int'(row_hash(row, prefix)))) return 0;
      return table_free(level, prefix);
    endfunction

    function void claim(int level, logic [63:0] prefix);
      for (int row = 0; row < ROWS; row++) row_users[level][row][int'(row_hash(row, prefix))] = 1;
      if (level < LEVELS - 1) begin
        table_users[level][int'(table_hash(2 * level, prefix))] = 1;
        table_users[level][256 + int'(table_hash(2 * level + 1, prefix))] = 1;
      end
    endfunction

    function logic [63:0] candidate(int level, logic [63:0] parent);
      logic [63:0] value = {$urandom, $urandom};
      if (level > 0) value = prefix_of(parent, level - 1) | (value & ~level_mask(level - 1));
      return prefix_of(value, level);
    endfunction

    // A prefix under a parent that shares no sketch entry and no table address
    function logic [63:0] pick(int level, logic [63:0] parent);
      logic [63:0] value;
      for (int tries = 0; tries < 100000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] != 0 && free(level, value)) begin
          claim(level, value);
          return value;
        end
      end
      return '0;
    endfunction

    // A prefix under a parent whose first list way is a set that no prefix
    // of its level placed so far uses, sharing no sketch entry and no table
    // address. While nothing else of the level is listed, each of them is
    // inserted into its first way, so none is lost.
    function logic [63:0] pick_spread(int level, logic [63:0] parent);
      logic [63:0] value;
      for (int tries = 0; tries < 1000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || list_users[level].exists(int'(list_hash(0, value))) || !free(level, value)) continue;
        claim(level, value);
        list_users[level][int'(list_hash(0, value))] = 1;
        return value;
      end
      return '0;
    endfunction

    // A prefix under a parent whose list sets in both ways lie below `sets`,
    // sharing no sketch entry and no table address
    function logic [63:0] pick_list_crowd(int level, logic [63:0] parent, int sets);
      logic [63:0] value;
      for (int tries = 0; tries < 1000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || int'(list_hash(0, value)) >= sets || int'(list_hash(1, value)) >= sets) continue;
        if (!free(level, value)) continue;
        claim(level, value);
        return value;
      end
      return '0;
    endfunction

    // A prefix that shares sketch row `row` with `target` and no other row
    function logic [63:0] pick_row_partner(int level, logic [63:0] parent, logic [63:0] target, int row);
      logic [63:0] value;
      bit good;
      for (int tries = 0; tries < 2000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || row_hash(row, value) != row_hash(row, target)) continue;
        good = table_free(level, value);
        for (int other = 0; other < ROWS; other++) begin
          if (other != row && row_users[level][other].exists(int'(row_hash(other, value)))) good = 0;
        end
        if (good) begin
          claim(level, value);
          return value;
        end
      end
      return '0;
    endfunction

    // A /16 whose first table way has the address of that of `target`
    // A prefix in the same word and entry of the other bank of one row, with
    // every other row and its table ways free
    function logic [63:0] pick_bank_partner(int level, logic [63:0] parent, logic [63:0] target, int row);
      logic [63:0] value;
      logic [8:0] wanted;
      bit good;
      wanted = row_hash(row, target) ^ 9'h100;
      for (int tries = 0; tries < 2000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || row_hash(row, value) != wanted || !free(level, value)) continue;
        claim(level, value);
        return value;
      end
      return '0;
    endfunction

    function logic [63:0] pick_table_partner(logic [63:0] target);
      logic [63:0] value;
      bit good;
      for (int tries = 0; tries < 2000000; tries++) begin
        value = candidate(0, '0);
        if (value[63:48] == 0 || value == target || table_hash(0, value) != table_hash(0, target)) continue;
        if (table_users[0].exists(256 + int'(table_hash(1, value))) || table_hash(1, value) == table_hash(1, target)) continue;
        good = 1;
        for (int row = 0; row < ROWS; row++) if (row_users[0][row].exists(int'(row_hash(row, value)))) good = 0;
        if (good) begin
          for (int row = 0; row < ROWS; row++) row_users[0][row][int'(row_hash(row, value))] = 1;
          table_users[0][256 + int'(table_hash(1, value))] = 1;
          return value;
        end
      end
      return '0;
    endfunction

    // A prefix under a parent with a given address in one table way, sharing
    // no sketch entry with the prefixes already placed
    function logic [63:0] pick_table_address(int level, logic [63:0] parent, int way, logic [7:0] address);
      logic [63:0] value;
      bit good;
      for (int tries = 0; tries < 4000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || table_hash(2 * level + way, value) != address) continue;
        good = 1;
        for (int row = 0; row < ROWS; row++) if (row_users[level][row].exists(int'(row_hash(row, value)))) good = 0;
        if (good) begin
          for (int row = 0; row < ROWS; row++) row_users[level][row][int'(row_hash(row, value))] = 1;
          return value;
        end
      end
      return '0;
    endfunction

    // A prefix under a parent that meets `target` at the address of one
    // table way, with the other way's address and its sketch rows its own
    function logic [63:0] pick_table_mate(int level, logic [63:0] parent, logic [63:0] target, int way);
      logic [63:0] value;
      int other;
      bit good;
      for (int tries = 0; tries < 4000000; tries++) begin
        value = candidate(level, parent);
        if (value[63:48] == 0 || value == target) continue;
        if (table_hash(2 * level + way, value) != table_hash(2 * level + way, target)) continue;
        other = (1 - way) * 256 + int'(table_hash(2 * level + 1 - way, value));
        if (table_users[level].exists(other)) continue;
        good = 1;
        for (int row = 0; row < ROWS; row++) if (row_users[level][row].exists(int'(row_hash(row, value)))) good = 0;
        if (good) begin
          claim(level, value);
          return value;
        end
      end
      return '0;
    endfunction

    // A prefix under a parent, and its twin under `twin_parent` with the same
    // bits below the parents' level, both free
    function logic [63:0] pick_twin(int level, logic [63:0] parent, logic [63:0] twin_parent, output logic [63:0] twin);
      logic [63:0] value;
      bit clash;
      twin = '0;
      for (int tries = 0; tries < 100000; tries++) begin
        value = candidate(level, parent);
        twin = prefix_of(twin_parent, level - 1) | (value & ~level_mask(level - 1));
        if (value[63:48] == 0 || !free(level, value) || !free(level, twin)) continue;
        clash = 0;
        for (int row = 0; row < ROWS; row++) if (row_hash(row, value) == row_hash(row, twin)) clash = 1;
        if (clash) continue;
        claim(level, value);
        claim(level, twin);
        return value;
      end
      twin = '0;
      return '0;
    endfunction

    // A free prefix under a parent whose list sets are `set0` in way 0 and
    // `set1` in way 1. The 16 bits of the level are searched in full, because
    // few values meet both sets.
    function logic [63:0] pick_list_sets(int level, logic [63:0] parent, logic [5:0] set0, logic [5:0] set1);
      logic [63:0] value;
      logic [63:0] above;
      int start;
      above = level > 0 ? prefix_of(parent, level - 1) : '0;
      start = $urandom_range(0, 65535);
      for (int step = 0; step < 65536; step++) begin
        value = above | (64'((start + step) % 65536) << (48 - 16 * level));
        if (value[63:48] == 0 || list_hash(0, value) != set0 || list_hash(1, value) != set1) continue;
        if (!free(level, value)) continue;
        claim(level, value);
        return value;
      end
      return '0;
    endfunction

    // Every prefix of a level in the map has a sketch row to itself
    function string shared_rows(longint counts [bit [63:0]]);
      int users [ROWS][int];
      logic [63:0] prefix;
      bit private_row;
      string text = "";
      if (counts.first(prefix)) begin
        do begin
          for (int row = 0; row < ROWS; row++) begin
            int entry = int'(row_hash(row, prefix));
            users[row][entry] = users[row].exists(entry) ? users[row][entry] + 1 : 1;
          end
        end while (counts.next(prefix));
      end
      if (counts.first(prefix)) begin
        do begin
          private_row = 0;
          for (int row = 0; row < ROWS; row++) if (users[row][int'(row_hash(row, prefix))] == 1) private_row = 1;
          if (!private_row) text = {text, $sformatf(" %016h", prefix)};
        end while (counts.next(prefix));
      end
      return text;
    endfunction
  endclass

endpackage
