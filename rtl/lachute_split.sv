// Split control and report requests

module lachute_split
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
  import lachute_keypath_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // keys in the lookup stages
  input  logic [TAG_BITS-1:0]                     key0_upper,
  input  logic [TAG_BITS-1:0]                     key1_upper,
  input  logic                                    key2_valid,
  input  logic [KEY_BITS-1:0]                     key2,
  input  logic [TABLE_MACROS-1:0][1:0]            way_state2,
  input  logic [TABLE_MACROS-1:0]                 way_match2,

  // estimates, edge 10
  input  logic [LEVELS-1:0]                       est_valid,
  input  logic [LEVELS-1:0]                       est_split,
  input  logic [LEVELS-1:0]                       est_report,

  // decision, edge 11
  output logic                                    split_take,
  output logic                                    write_valid,
  output logic [1:0]                              write_level,
  output logic                                    write_way,
  output logic [TABLE_ADDRESS_BITS-1:0]           write_address,
  output logic [TAG_BITS-1:0]                     write_tag,
  output logic                                    write_replaces,

  // report requests, edge 11
  output logic [LEVELS-1:0]                       req_valid,
  output logic [KEY_BITS-1:0]                     req_key,
  output logic [TABLE_LEVELS-1:0][8:0]            req_parent,
  output logic [TABLE_LEVELS-1:0]                 req_parent_replaced,

  output logic                                    ev_split,
  output logic                                    ev_split_dropped
);

  localparam int FIRST = EDGE_FANOUT;
  localparam int LAST = EDGE_ESTIMATE;
  localparam int HISTORY = LAST - 1;

  typedef logic [TABLE_MACROS-1:0][TABLE_ADDRESS_BITS-1:0] way_address_t;
  typedef logic [TABLE_MACROS-1:0][1:0] way_state_t;
  typedef logic [TABLE_MACROS-1:0] way_match_t;

  // Carry the key from edge 3 to edge 10
  logic                stage_valid [FIRST:LAST];
  logic [KEY_BITS-1:0] stage_key [FIRST:LAST];
  way_state_t          stage_way_state [FIRST:LAST];
  way_match_t          stage_way_match [FIRST:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = FIRST; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[FIRST] <= key2_valid;
      for (int stage = FIRST + 1; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_key[FIRST] <= key2;
    stage_way_state[FIRST] <= way_state2;
    stage_way_match[FIRST] <= way_match2;
    for (int stage = FIRST + 1; stage <= LAST; stage++) begin
      stage_key[stage] <= stage_key[stage-1];
      stage_way_state[stage] <= stage_way_state[stage-1];
      stage_way_match[stage] <= stage_way_match[stage-1];
    end
  end

  // Check every key against each split decided while it is in flight
  logic [TABLE_LEVELS-1:0] covered [1:LAST];
  logic [TAG_BITS-1:0]     compare_key [0:LAST-1];

  assign compare_key[0] = key0_upper;
  assign compare_key[1] = key1_upper;
  assign compare_key[2] = key2[KEY_BITS-1-:TAG_BITS];
  for (genvar stage = FIRST; stage < LAST; stage++) begin : g_compare_key
    assign compare_key[stage] = stage_key[stage][KEY_BITS-1-:TAG_BITS];
  end

  function automatic logic [TABLE_LEVELS-1:0] decided_here(input logic [TAG_BITS-1:0] upper, input logic valid,
                                                           input logic [1:0] level, input logic [TAG_BITS-1:0] tag);
    logic [TABLE_LEVELS-1:0] result;
    result = '0;
    for (int index = 0; index < TABLE_LEVELS; index++) begin
      result[index] = valid && level == 2'(index) && tag_match(upper, tag, level);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    covered[1] <= decided_here(compare_key[0], write_valid, write_level, write_tag);
    for (int stage = 1; stage < LAST; stage++) begin
      covered[stage+1] <= covered[stage] | decided_here(compare_key[stage], write_valid, write_level, write_tag);
    end
  end

  // Hash the key again at edge 9 for the history compare and the write address
  way_address_t address9;
  way_address_t address10;

  always_ff @(posedge clk) begin
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      for (int way = 0; way < TABLE_WAYS; way++) begin
        address9[2 * level + way] <= table_hash(2 * level + way, level_prefix(stage_key[LAST-2], level));
      end
    end
    address10 <= address9;
  end

  // Shift the table write history. The decision register itself is entry 0.
  logic                          history_valid [1:HISTORY];
  logic [1:0]                    history_level [1:HISTORY];
  logic                          history_way [1:HISTORY];
  logic [TABLE_ADDRESS_BITS-1:0] history_address [1:HISTORY];
  logic                          history_replaces [1:HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 1; entry <= HISTORY; entry++) begin
        history_valid[entry] <= 1'b0;
      end
    end else begin
      history_valid[1] <= write_valid;
      for (int entry = 2; entry <= HISTORY; entry++) begin
        history_valid[entry] <= history_valid[entry-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_level[1] <= write_level;
    history_way[1] <= write_way;
    history_address[1] <= write_address;
    history_replaces[1] <= write_replaces;
    for (int entry = 2; entry <= HISTORY; entry++) begin
      history_level[entry] <= history_level[entry-1];
      history_way[entry] <= history_way[entry-1];
      history_address[entry] <= history_address[entry-1];
      history_replaces[entry] <= history_replaces[entry-1];
    end
  end

  // Mark the words that earlier splits wrote after this key read them, and
  // those of them that now hold another prefix
  logic [TABLE_MACROS-1:0] written9;
  logic [TABLE_MACROS-1:0] replaced9;

  always_comb begin
    logic                          entry_valid;
    logic [1:0]                    entry_level;
    logic                          entry_way;
    logic [TABLE_ADDRESS_BITS-1:0] entry_address;
    logic                          entry_replaces;
    logic [TABLE_ADDRESS_BITS-1:0] key_address;
    written9 = '0;
    replaced9 = '0;
    for (int entry = 0; entry <= HISTORY; entry++) begin
      if (entry == 0) begin
        entry_valid = write_valid;
        entry_level = write_level;
        entry_way = write_way;
        entry_address = write_address;
        entry_replaces = write_replaces;
      end else begin
        entry_valid = history_valid[entry];
        entry_level = history_level[entry];
        entry_way = history_way[entry];
        entry_address = history_address[entry];
        entry_replaces = history_replaces[entry];
      end
      case (entry_level)
        2'd0: key_address = address9[{2'd0, entry_way}];
        2'd1: key_address = address9[{2'd1, entry_way}];
        default: key_address = address9[{2'd2, entry_way}];
      endcase
      for (int level = 0; level < TABLE_LEVELS; level++) begin
        for (int way = 0; way < TABLE_WAYS; way++) begin
          if (entry_valid && entry_level == 2'(level) && entry_way == 1'(way) && entry_address == key_address) begin
            written9[2 * level + way] = 1'b1;
            if (entry_replaces) begin
              replaced9[2 * level + way] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Compare with the key ahead, whose decision lands in the next cycle
  logic [TABLE_LEVELS-1:0] same_prefix9;
  logic [TABLE_MACROS-1:0] same_address9;

  always_comb begin
    same_prefix9[0] = stage_key[LAST-1][63:48] == stage_key[LAST][63:48];
    same_prefix9[1] = same_prefix9[0] && stage_key[LAST-1][47:32] == stage_key[LAST][47:32];
    same_prefix9[2] = same_prefix9[1] && stage_key[LAST-1][31:16] == stage_key[LAST][31:16];
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      for (int way = 0; way < TABLE_WAYS; way++) begin
        same_address9[2 * level + way] = address9[2 * level + way] == address10[2 * level + way];
      end
    end
  end

  logic [TABLE_MACROS-1:0] written10;
  logic [TABLE_MACROS-1:0] replaced10;
  logic [TABLE_LEVELS-1:0] same_prefix10;
  logic [TABLE_MACROS-1:0] same_address10;

  always_ff @(posedge clk) begin
    written10 <= written9;
    replaced10 <= replaced9;
    same_prefix10 <= same_prefix9;
    same_address10 <= same_address9;
  end

  // Decide at edge 11 on the lowest flagged level that needs a table entry
  way_state_t              decision_state;
  way_match_t              decision_match;
  way_match_t              word_written;
  way_match_t              word_replaced;
  logic [TABLE_LEVELS-1:0] candidate;
  logic [TABLE_LEVELS-1:0] room;
  logic [TABLE_LEVELS-1:0] chosen_way;
  logic [TABLE_LEVELS-1:0] chosen_replaces;
  logic [1:0]              chosen_level;
  logic                    flagged;
  logic                    split_drop;

  assign decision_state = stage_way_state[LAST];
  assign decision_match = stage_way_match[LAST];

  // Add the write of the key ahead, decided in the last cycle
  always_comb begin
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      for (int way = 0; way < TABLE_WAYS; way++) begin
        logic last_write;
        last_write = write_valid && write_level == 2'(level) && write_way == 1'(way) && same_address10[2 * level + way];
        word_written[2 * level + way] = written10[2 * level + way] || last_write;
        word_replaced[2 * level + way] = replaced10[2 * level + way] || (last_write && write_replaces);
      end
    end
  end

  // A prefix whose own entry is stale is written over that entry, so that it
  // keeps its word and the request filter's references to it stay valid.
  always_comb begin
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      logic                  own_current;
      logic                  already_written;
      logic [TABLE_WAYS-1:0] empty;
      logic [TABLE_WAYS-1:0] stale;
      logic [TABLE_WAYS-1:0] own_stale;
      already_written = covered[LAST][level] || (write_valid && write_level == 2'(level) && same_prefix10[level]);
      own_current = 1'b0;
      for (int way = 0; way < TABLE_WAYS; way++) begin
        logic taken;
        taken = word_written[2 * level + way];
        empty[way] = !taken && decision_state[2 * level + way] == WAY_EMPTY;
        stale[way] = !taken && decision_state[2 * level + way] == WAY_STALE;
        own_stale[way] = stale[way] && decision_match[2 * level + way];
        if (decision_state[2 * level + way] == WAY_OWN) begin
          own_current = 1'b1;
        end
      end
      candidate[level] = stage_valid[LAST] && est_valid[level] && est_split[level] && !own_current && !already_written;
      room[level] = |empty || |stale;
      if (own_stale[0]) begin
        chosen_way[level] = 1'b0;
      end else if (own_stale[1]) begin
        chosen_way[level] = 1'b1;
      end else begin
        chosen_way[level] = empty[0] ? 1'b0 : (empty[1] ? 1'b1 : !stale[0]);
      end
      chosen_replaces[level] = stale[chosen_way[level]] && !own_stale[chosen_way[level]];
    end

    flagged = |candidate;
    if (candidate[0]) begin
      chosen_level = 2'd0;
    end else if (candidate[1]) begin
      chosen_level = 2'd1;
    end else begin
      chosen_level = 2'd2;
    end
    split_take = flagged && room[chosen_level];
    split_drop = flagged && !room[chosen_level];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      ev_split <= 1'b0;
      ev_split_dropped <= 1'b0;
    end else begin
      write_valid <= split_take;
      ev_split <= split_take;
      ev_split_dropped <= split_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (split_take) begin
      write_level <= chosen_level;
      write_way <= chosen_way[chosen_level];
      write_address <= address10[{chosen_level, chosen_way[chosen_level]}];
      write_tag <= level_tag(stage_key[LAST][KEY_BITS-1-:TAG_BITS], chosen_level);
      write_replaces <= chosen_replaces[chosen_level];
    end
  end

  // Ask the list to take every prefix whose update reached the report threshold
  logic [LEVELS-1:0] report;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      report[level] = stage_valid[LAST] && est_valid[level] && est_report[level];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= report;
    end
  end

  // Name each longer prefix's parent by its table word, way 0 when both ways
  // hold it, and mark a word that another prefix took since the lookup.
  always_ff @(posedge clk) begin
    if (report != '0) begin
      req_key <= stage_key[LAST];
      for (int level = 0; level < TABLE_LEVELS; level++) begin
        logic way;
        way = !decision_match[2 * level];
        req_parent[level] <= {way, address10[{2'(level), way}]};
        req_parent_replaced[level] <= word_replaced[{2'(level), way}];
      end
    end
  end

`ifndef SYNTHESIS
  // Check that no prefix holds both ways of its set. The flag starts at zero
  // and exists only in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && stage_valid[LAST]) begin
      for (int level = 0; level < TABLE_LEVELS; level++) begin
        assert (!(decision_match[2 * level] && decision_match[2 * level + 1]));
      end
    end
  end
`endif

endmodule
