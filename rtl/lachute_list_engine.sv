// Candidate list engine
//
// List word, in both ways of every set and in every stash entry:
//
// | bits   | live word                   | pending word                           |
// |--------|-----------------------------|----------------------------------------|
// | 127:64 | prefix, zero below level    | prefix, zero below level               |
// | 63     | epoch bit                   | epoch bit of the merged epoch          |
// | 62     | 0                           | 1                                      |
// | 61:31  | estimate                    | conditioned count, at least 1          |
// | 30:0   | descendant sum, saturating  | final estimate, all ones if saturated  |
//
// A word whose estimate field is zero is empty. Way w of set s in level L is
// word {L, s} of macro w. A live word is current when its epoch bit equals
// the epoch bit in force, and stale otherwise.

module lachute_list_engine
  import lachute_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  epoch_bit,
  input  logic                                  merge_start,
  input  logic                                  drop_reports,
  input  logic [30:0]                           report_threshold,
  output logic [LEVELS-1:0]                     pass_done,
  output logic                                  merge_done,
  output logic                                  merge_active,
  output logic [LEVELS-1:0]                     written_levels,
  input  logic                                  list_clear_start,
  output logic                                  list_clear_done,

  input  logic                                  request_valid,
  input  logic [1:0]                            request_level,
  input  logic [63:0]                           request_prefix,
  input  logic [1:0][5:0]                       request_set,
  input  logic [30:0]                           request_estimate,
  output logic                                  request_pop,
  input  logic                                  requests_waiting,
  output logic                                  merge_begin,

  output logic                                  query_valid,
  output logic [1:0]                            query_level,
  output logic [63:0]                           query_prefix,
  input  logic                                  query_result_valid,
  input  logic [30:0]                           query_result_value,

  input  logic                                  stream_request,
  input  logic                                  stream_write,
  input  logic [1:0]                            stream_level,
  input  logic [6:0]                            stream_item,
  input  logic [1:0]                            stream_mask,
  output logic                                  stream_grant,
  output logic [1:0][LIST_WORD_BITS-1:0]        read_word,

  output logic [1:0]                            ram_enable,
  output logic [1:0]                            ram_write,
  output logic [1:0][LIST_ADDRESS_BITS-1:0]     ram_address,
  output logic [1:0][LIST_WORD_BITS-1:0]        ram_write_data,
  input  logic [1:0][LIST_WORD_BITS-1:0]        ram_read_data,

  output logic                                  ev_list_loss,
  output logic                                  found_current,
  output logic [1:0]                            found_level,
  output logic                                  ev_report_dropped
);

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_CLEAR,
    MODE_DRAIN,
    MODE_MERGE
  } mode_t;

  // Inserts stop this many cycles after merge_start, so that the pause stays
  // within its limit whatever is still waiting.
  localparam int DRAIN_LIMIT = 580;
  localparam int DRAIN_BITS = $clog2(DRAIN_LIMIT + 1);

  mode_t                          mode;
  logic [LIST_ADDRESS_BITS-1:0]   clear_address;
  logic [DRAIN_BITS-1:0]          drain_cycles;
  logic                           drain_closed;
  logic                           merge_epoch_bit;
  logic                           merge_drop;
  logic [30:0]                    merge_threshold;

  logic                           insert_idle;
  logic                           insert_access;
  logic [1:0]                     insert_ram_enable;
  logic [1:0]                     insert_ram_write;
  logic [1:0][LIST_ADDRESS_BITS-1:0] insert_ram_address;
  logic [1:0][LIST_WORD_BITS-1:0] insert_ram_write_data;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0] insert_stash_write;
  logic [LIST_WORD_BITS-1:0]      insert_stash_word;

  logic                           merge_access;
  logic [LEVELS-1:0]              merge_pass_end;
  logic                           merge_finished;
  logic [1:0]                     merge_ram_enable;
  logic [1:0]                     merge_ram_write;
  logic [1:0][LIST_ADDRESS_BITS-1:0] merge_ram_address;
  logic [1:0][LIST_WORD_BITS-1:0] merge_ram_write_data;
  logic                           merge_stash_read;
  logic [1:0]                     merge_stash_level;
  logic                           merge_stash_pair;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0] merge_stash_write;
  logic [LIST_WORD_BITS-1:0]      merge_stash_word;

  logic [LEVELS-1:0][STASH_ENTRIES-1:0]                     stash_write;
  logic [LIST_WORD_BITS-1:0]                                stash_write_word;
  logic [LEVELS-1:0][STASH_ENTRIES-1:0][LIST_WORD_BITS-1:0] stash_word;

  logic                           stream_stash;
  logic [1:0]                     stream_ram;
  logic [1:0]                     read_ram;
  logic                           read_stash;
  logic [1:0]                     read_stash_level;
  logic                           read_stash_pair;

  // operating mode

  assign merge_active = mode == MODE_DRAIN || mode == MODE_MERGE;
  assign drain_closed = drain_cycles == DRAIN_BITS'(DRAIN_LIMIT);
  assign merge_begin = mode == MODE_DRAIN && insert_idle && (!requests_waiting || drain_closed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_RUN;
      clear_address <= '0;
      list_clear_done <= 1'b0;
      merge_done <= 1'b0;
      written_levels <= '0;
    end else begin
      list_clear_done <= 1'b0;
      merge_done <= 1'b0;
      written_levels <= written_levels | merge_pass_end;
      unique case (mode)
        MODE_RUN: begin
          if (list_clear_start) begin
            mode <= MODE_CLEAR;
            clear_address <= '0;
          end else if (merge_start) begin
            mode <= MODE_DRAIN;
            written_levels <= '0;
          end
        end
        MODE_CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == '1) begin
            mode <= MODE_RUN;
            list_clear_done <= 1'b1;
          end
        end
        MODE_DRAIN: begin
          if (merge_begin) begin
            mode <= MODE_MERGE;
          end
        end
        default: begin
          if (merge_finished) begin
            mode <= MODE_RUN;
            merge_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // time the drain of the request table
  always_ff @(posedge clk) begin
    if (mode == MODE_RUN) begin
      drain_cycles <= '0;
    end else if (mode == MODE_DRAIN && !drain_closed) begin
      drain_cycles <= drain_cycles + 1'b1;
    end
  end

  // hold the merge settings for the whole pause
  always_ff @(posedge clk) begin
    if (mode == MODE_RUN && merge_start) begin
      merge_epoch_bit <= epoch_bit;
      merge_drop <= drop_reports;
      merge_threshold <= (report_threshold == '0) ? 31'd1 : report_threshold;
    end
  end

  // inserts

  lachute_list_insert u_insert (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (mode == MODE_RUN || mode == MODE_DRAIN),
    .take             (!drain_closed),
    .stream_request   (stream_request),
    .draining         (mode == MODE_DRAIN),
    .epoch_bit        (epoch_bit),
    .request_valid    (request_valid),
    .request_level    (request_level),
    .request_prefix   (request_prefix),
    .request_set      (request_set),
    .request_estimate (request_estimate),
    .request_pop      (request_pop),
    .idle             (insert_idle),
    .access           (insert_access),
    .ram_enable       (insert_ram_enable),
    .ram_write        (insert_ram_write),
    .ram_address      (insert_ram_address),
    .ram_write_data   (insert_ram_write_data),
    .read_word        (read_word),
    .stash_word       (stash_word),
    .stash_write      (insert_stash_write),
    .stash_write_word (insert_stash_word),
    .ev_list_loss     (ev_list_loss),
    .found_current    (found_current),
    .found_level      (found_level)
  );

  // merge passes

  lachute_list_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (merge_begin),
    .epoch_bit          (merge_epoch_bit),
    .drop_reports       (merge_drop),
    .report_threshold   (merge_threshold),
    .pass_done          (pass_done),
    .pass_end           (merge_pass_end),
    .finished           (merge_finished),
    .query_valid        (query_valid),
    .query_level        (query_level),
    .query_prefix       (query_prefix),
    .query_result_valid (query_result_valid),
    .query_result_value (query_result_value),
    .access             (merge_access),
    .ram_enable         (merge_ram_enable),
    .ram_write          (merge_ram_write),
    .ram_address        (merge_ram_address),
    .ram_write_data     (merge_ram_write_data),
    .stash_read         (merge_stash_read),
    .stash_read_level   (merge_stash_level),
    .stash_read_pair    (merge_stash_pair),
    .read_word          (read_word),
    .stash_word         (stash_word),
    .stash_write        (merge_stash_write),
    .stash_write_word   (merge_stash_word),
    .ev_report_dropped  (ev_report_dropped)
  );

  // report streamer takes the cycles left free

  assign stream_grant = stream_request && mode != MODE_CLEAR && !insert_access && !merge_access;
  assign stream_stash = stream_item[6];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      stream_ram[way] = stream_grant && !stream_stash && (!stream_write || stream_mask[way]);
    end
  end

  // macro ports

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (mode == MODE_CLEAR) begin
        ram_enable[way] = 1'b1;
        ram_write[way] = 1'b1;
        ram_address[way] = clear_address;
      end else if (insert_ram_enable[way]) begin
        ram_enable[way] = 1'b1;
        ram_write[way] = insert_ram_write[way];
        ram_address[way] = insert_ram_address[way];
      end else if (merge_ram_enable[way]) begin
        ram_enable[way] = 1'b1;
        ram_write[way] = merge_ram_write[way];
        ram_address[way] = merge_ram_address[way];
      end else begin
        ram_enable[way] = stream_ram[way];
        ram_write[way] = stream_write;
        ram_address[way] = {stream_level, stream_item[5:0]};
      end
    end
  end

  // The write data is chosen by the mode, so that the insert's late decision
  // drives only the enables and not the select of the 128-bit buses. Clears
  // and the streamer write empty words, and the streamer is never granted a
  // cycle in which the insert or the merge uses the port.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      if (mode == MODE_CLEAR || (stream_grant && stream_write)) begin
        ram_write_data[way] = '0;
      end else if (mode == MODE_MERGE) begin
        ram_write_data[way] = merge_ram_write_data[way];
      end else begin
        ram_write_data[way] = insert_ram_write_data[way];
      end
    end
  end

  // read data register, shared by every reader

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ram <= '0;
      read_stash <= 1'b0;
    end else begin
      read_ram <= ram_enable & ~ram_write & {2{mode != MODE_CLEAR}};
      read_stash <= merge_stash_read || (stream_grant && stream_stash && !stream_write);
    end
  end

  always_ff @(posedge clk) begin
    read_stash_level <= merge_stash_read ? merge_stash_level : stream_level;
    read_stash_pair <= merge_stash_read ? merge_stash_pair : stream_item[0];
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      if (read_stash) begin
        read_word[way] <= stash_word[read_stash_level][{read_stash_pair, 1'(way)}];
      end else if (read_ram[way]) begin
        read_word[way] <= ram_read_data[way];
      end
    end
  end

  // stash

  // One write bus serves the stash. Clears drive it with zeros, and merge
  // writes never share a cycle with a streamer clear.
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < STASH_ENTRIES; index++) begin
        stash_write[level][index] = insert_stash_write[level][index] || merge_stash_write[level][index]
                                    || (mode == MODE_CLEAR && clear_address == '0)
                                    || (stream_grant && stream_stash && stream_write
                                        && stream_level == 2'(level) && stream_item[0] == 1'(index / 2)
                                        && stream_mask[index % 2]);
      end
    end
  end

  always_comb begin
    if (merge_stash_write != '0) begin
      stash_write_word = merge_stash_word;
    end else if (insert_stash_write != '0) begin
      stash_write_word = insert_stash_word;
    end else begin
      stash_write_word = '0;
    end
  end

  lachute_list_stash u_stash (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (stash_write),
    .write_word   (stash_write_word),
    .entry_word   (stash_word)
  );

endmodule
