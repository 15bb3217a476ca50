// Candidate insert and cuckoo moves

module lachute_list_insert
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     enable,
  input  logic                                                     take,
  input  logic                                                     epoch_bit,

  input  logic                                                     stream_request,
  input  logic                                                     draining,

  input  logic                                                     request_valid,
  input  logic [1:0]                                               request_level,
  input  logic [63:0]                                              request_prefix,
  input  logic [1:0][LIST_SET_BITS-1:0]                            request_set,
  input  logic [30:0]                                              request_estimate,
  output logic                                                     request_pop,
  output logic                                                     idle,

  output logic                                                     access,
  output logic [1:0]                                               ram_enable,
  output logic [1:0]                                               ram_write,
  output logic [1:0][LIST_ADDRESS_BITS-1:0]                        ram_address,
  output logic [1:0][LIST_WORD_BITS-1:0]                           ram_write_data,
  input  logic [1:0][LIST_WORD_BITS-1:0]                           read_word,

  input  logic [LEVELS-1:0][STASH_ENTRIES-1:0][LIST_WORD_BITS-1:0] stash_word,
  output logic [LEVELS-1:0][STASH_ENTRIES-1:0]                     stash_write,
  output logic [LIST_WORD_BITS-1:0]                                stash_write_word,

  output logic                                                     ev_list_loss,
  output logic                                                     found_current,
  output logic [1:0]                                               found_level
);

  localparam int MOVES = 4;

  typedef struct packed {
    logic [63:0] prefix;
    logic        epoch;
    logic        pending;
    logic [30:0] estimate;
    logic [30:0] sum;
  } list_word_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_DECIDE,
    STATE_MOVE_WAIT,
    STATE_MOVE
  } state_t;

  logic                      front_valid;
  logic                      front_pending;
  logic [1:0]                front_level;
  logic [63:0]               front_prefix;
  logic [30:0]               front_estimate;
  logic [1:0][LIST_SET_BITS-1:0] front_set;
  logic                      front_read;
  logic                      paired_read;
  logic                      pair_allowed;
  logic                      stash_written;
  logic                      transfer;

  state_t                    state;
  logic [1:0]                level;
  logic [63:0]               prefix;
  logic [30:0]               estimate;
  logic [1:0][LIST_SET_BITS-1:0] home_set;
  logic [STASH_ENTRIES-1:0]  stash_hit;
  logic                      stash_hit_current;
  logic [STASH_ENTRIES-1:0]  stash_free;
  list_word_t                homeless;
  logic                      target_way;
  logic [LIST_SET_BITS-1:0]  target_set;
  logic [2:0]                moves;

  list_word_t                new_word;
  list_word_t [1:0]          word;
  logic [1:0]                live;
  logic [1:0]                holds;
  logic [1:0]                free_way;
  logic [LIST_SET_BITS-1:0]  other_set_of_way0;
  logic [LIST_SET_BITS-1:0]  other_set_of_way1;
  list_word_t                target;
  logic                      target_free;
  logic [1:0]                stash_hit_index;
  logic                      stash_has_free;
  logic [1:0]                stash_free_index;
  logic                      finish;
  logic                      load;
  logic                      to_stash;
  list_word_t                to_stash_word;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0] level_holds;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0] level_open;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0] level_current;
  logic [STASH_ENTRIES-1:0]  stash_holds;
  logic [STASH_ENTRIES-1:0]  stash_open;
  logic [STASH_ENTRIES-1:0]  stash_current;

  assign new_word = '{prefix: prefix, epoch: epoch_bit, pending: 1'b0, estimate: estimate, sum: '0};

  // classify the two ways read back
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      word[way] = read_word[way];
      live[way] = word[way].estimate != '0 && !word[way].pending;
      holds[way] = live[way] && word[way].prefix == prefix;
      free_way[way] = !word[way].pending && (word[way].estimate == '0 || word[way].epoch != epoch_bit);
    end
  end

  // a resident of way 0 moves to way 1 and the reverse
  assign other_set_of_way0 = list_hash(1, word[0].prefix);
  assign other_set_of_way1 = list_hash(0, word[1].prefix);

  assign target = word[target_way];
  assign target_free = !target.pending && (target.estimate == '0 || target.epoch != epoch_bit);

  // first stash entries that hold the prefix or are free
  always_comb begin
    stash_hit_index = '0;
    stash_free_index = '0;
    for (int index = STASH_ENTRIES - 1; index >= 0; index--) begin
      if (stash_hit[index]) begin
        stash_hit_index = 2'(index);
      end
      if (stash_free[index]) begin
        stash_free_index = 2'(index);
      end
    end
  end

  assign stash_has_free = |stash_free;

  // decide the step
  always_comb begin
    ram_enable = '0;
    ram_write = '0;
    ram_address[0] = {level, home_set[0]};
    ram_address[1] = {level, home_set[1]};
    ram_write_data[0] = new_word;
    ram_write_data[1] = new_word;
    finish = 1'b0;
    to_stash = 1'b0;
    to_stash_word = new_word;
    stash_write = '0;
    stash_write_word = new_word;

    // read both ways for the request waiting in front
    if (front_read || paired_read) begin
      ram_enable = 2'b11;
      ram_address[0] = {front_level, front_set[0]};
      ram_address[1] = {front_level, front_set[1]};
    end

    unique case (state)
      STATE_DECIDE: begin
        finish = 1'b1;
        if (holds[0]) begin
          // refresh a stale copy in place
          ram_enable[0] = word[0].epoch != epoch_bit;
          ram_write[0] = 1'b1;
        end else if (holds[1]) begin
          ram_enable[1] = word[1].epoch != epoch_bit;
          ram_write[1] = 1'b1;
        end else if (|stash_hit) begin
          stash_write[level][stash_hit_index] = !stash_hit_current;
        end else if (free_way[0]) begin
          ram_enable[0] = 1'b1;
          ram_write[0] = 1'b1;
        end else if (free_way[1]) begin
          ram_enable[1] = 1'b1;
          ram_write[1] = 1'b1;
        end else if (!word[0].pending) begin
          // displace the way 0 resident and read its other set
          ram_enable = 2'b11;
          ram_write[0] = 1'b1;
          ram_address[1] = {level, other_set_of_way0};
          finish = 1'b0;
        end else if (!word[1].pending) begin
          ram_enable = 2'b11;
          ram_write[1] = 1'b1;
          ram_address[0] = {level, other_set_of_way1};
          finish = 1'b0;
        end else begin
          to_stash = 1'b1;
        end
      end

      STATE_MOVE: begin
        finish = 1'b1;
        ram_address[target_way] = {level, target_set};
        ram_write_data[target_way] = homeless;
        if (target_free) begin
          ram_enable[target_way] = 1'b1;
          ram_write[target_way] = 1'b1;
        end else if (target.pending) begin
          to_stash = 1'b1;
          to_stash_word = homeless;
        end else begin
          // move the homeless resident and displace the target
          ram_enable[target_way] = 1'b1;
          ram_write[target_way] = 1'b1;
          if (moves == 3'(MOVES - 1)) begin
            to_stash = 1'b1;
            to_stash_word = target;
          end else begin
            ram_enable[!target_way] = 1'b1;
            ram_address[!target_way] = {level, target_way ? other_set_of_way1 : other_set_of_way0};
            finish = 1'b0;
          end
        end
      end

      default: begin
      end
    endcase

    // place in a free stash entry of the level
    if (to_stash) begin
      stash_write[level][stash_free_index] = stash_has_free;
      stash_write_word = to_stash_word;
    end
  end

  // Read the front request while the current one waits for its own data,
  // when the two are in different levels or in the same level with other
  // sets in both ways, so that the early read cannot miss a write of the
  // current request to a way. Outside the drain the streamer keeps this cycle
  // when it asks for it.
  assign pair_allowed = front_level != level || (front_set[0] != home_set[0] && front_set[1] != home_set[1]);
  assign front_read = enable && front_valid && !front_pending && state == STATE_IDLE;
  assign paired_read = enable && front_valid && !front_pending && state == STATE_WAIT
                       && pair_allowed && (draining || !stream_request);

  // An early read of the same level is repeated when the current request
  // writes the level's stash, whose state the front request took with it.
  assign stash_written = front_level == level && stash_write[level] != '0;
  assign transfer = front_read || (front_pending && finish && !stash_written);

  assign load = enable && take && request_valid && (!front_valid || transfer);
  assign request_pop = load;
  assign idle = state == STATE_IDLE && !front_valid;
  assign access = front_read || paired_read || state == STATE_DECIDE || state == STATE_MOVE;

  // sequence the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      front_valid <= 1'b0;
      front_pending <= 1'b0;
      ev_list_loss <= 1'b0;
      found_current <= 1'b0;
    end else begin
      ev_list_loss <= to_stash && !stash_has_free;
      found_current <= state == STATE_DECIDE && (((holds[0] || holds[1]) && word[holds[0] ? 0 : 1].epoch == epoch_bit)
                                                 || (!holds[0] && !holds[1] && stash_hit_current));
      front_pending <= paired_read;
      if (load) begin
        front_valid <= 1'b1;
      end else if (transfer) begin
        front_valid <= 1'b0;
      end
      unique case (state)
        STATE_IDLE: begin
          if (transfer) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_DECIDE;
        end
        STATE_MOVE_WAIT: begin
          state <= STATE_MOVE;
        end
        default: begin
          if (!finish) begin
            state <= STATE_MOVE_WAIT;
          end else if (transfer) begin
            state <= STATE_DECIDE;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // take the next request into the front
  always_ff @(posedge clk) begin
    if (load) begin
      front_level <= request_level;
      front_prefix <= request_prefix;
      front_estimate <= request_estimate;
      front_set <= request_set;
    end
  end

  always_ff @(posedge clk) begin
    found_level <= level;
  end

  // move the front request on once its read is under way
  always_ff @(posedge clk) begin
    if (transfer) begin
      level <= front_level;
      prefix <= front_prefix;
      estimate <= front_estimate;
      home_set <= front_set;
    end
  end

  // classify the stash of the front request's level, each level at the
  // width of its own prefixes
  for (genvar stash_level = 0; stash_level < LEVELS; stash_level++) begin : g_stash_level
    localparam int WIDTH = 16 * (stash_level + 1);
    for (genvar index = 0; index < STASH_ENTRIES; index++) begin : g_stash_entry
      // The descendant sum takes no part in the compare.
      /* verilator lint_off UNUSEDSIGNAL */
      list_word_t entry;
      /* verilator lint_on UNUSEDSIGNAL */
      assign entry = stash_word[stash_level][index];
      assign level_holds[stash_level][index] = entry.estimate != '0 && !entry.pending
                                               && entry.prefix[63 -: WIDTH] == front_prefix[63 -: WIDTH];
      assign level_open[stash_level][index] = !entry.pending && (entry.estimate == '0 || entry.epoch != epoch_bit);
      assign level_current[stash_level][index] = entry.epoch == epoch_bit;
    end
  end

  assign stash_holds = level_holds[front_level];
  assign stash_open = level_open[front_level];
  assign stash_current = level_current[front_level];

  always_ff @(posedge clk) begin
    if (transfer) begin
      stash_hit <= stash_holds;
      stash_free <= stash_open;
      stash_hit_current <= |(stash_holds & stash_current);
    end
  end

  // follow the chain of displaced residents
  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      moves <= '0;
      target_way <= !word[0].pending;
      target_set <= word[0].pending ? other_set_of_way1 : other_set_of_way0;
      homeless <= word[0].pending ? word[1] : word[0];
    end else if (state == STATE_MOVE) begin
      moves <= moves + 1'b1;
      target_way <= !target_way;
      target_set <= target_way ? other_set_of_way1 : other_set_of_way0;
      homeless <= target;
    end
  end

endmodule
