// Report streamer

module lachute_report_stream
  import lachute_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           merge_start,
  input  logic [31:0]                    epoch_number,
  input  logic                           epoch_bit,
  output logic                           drop_reports,
  input  logic [LEVELS-1:0]              written_levels,

  output logic                           access_request,
  output logic                           access_write,
  output logic [1:0]                     access_level,
  output logic [6:0]                     access_item,
  output logic [1:0]                     access_mask,
  input  logic                           access_grant,
  input  logic [1:0][LIST_WORD_BITS-1:0] read_word,

  output logic                           record_valid,
  output logic [RECORD_BITS-1:0]         record_data,
  input  logic                           record_ready,

  output logic                           ev_report,
  output logic                           ev_saturated
);

  localparam int LAST_ITEM = 65;

  typedef struct packed {
    logic [63:0] prefix;
    logic        epoch;
    logic        pending;
    logic [30:0] estimate;
    logic [30:0] sum;
  } list_word_t;

  typedef enum logic [2:0] {
    STATE_NEXT,
    STATE_READ,
    STATE_WAIT,
    STATE_CAPTURE,
    STATE_CLEAR
  } state_t;

  // epochs whose marker has not left, oldest first
  logic [31:0]      waiting;
  logic [31:0]      oldest_number;
  logic             oldest_bit;
  logic             oldest_data;
  logic             second_data;
  logic             newest;
  logic             marker_push;
  logic [31:0]      waiting_after;

  state_t           state;
  logic [1:0]       level;
  logic [6:0]       item;
  logic             scan_finished;
  logic             level_ready;
  logic             advance;

  list_word_t [1:0] word;
  logic [1:0]       match;

  // two-entry record buffer
  logic [1:0]                  buffer_valid;
  logic [1:0][RECORD_BITS-1:0] buffer_data;
  logic [1:0]                  buffer_marker;
  logic                        buffer_pop;

  // epoch bookkeeping

  // The merge of the newest epoch releases its levels one by one.
  assign newest = waiting == 32'd1;
  assign level_ready = !newest || written_levels[level];

  assign marker_push = state == STATE_NEXT && waiting != '0 && (scan_finished || !oldest_data)
                       && (!newest || written_levels == '1) && !buffer_valid[1];
  assign waiting_after = waiting - 32'(marker_push);
  assign drop_reports = waiting_after >= 32'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      oldest_number <= '0;
      oldest_bit <= 1'b0;
      oldest_data <= 1'b0;
      second_data <= 1'b0;
    end else begin
      waiting <= waiting_after + 32'(merge_start);
      if (marker_push) begin
        oldest_number <= oldest_number + 1'b1;
        oldest_bit <= !oldest_bit;
        oldest_data <= second_data;
        second_data <= 1'b0;
      end
      if (merge_start && waiting_after == '0) begin
        oldest_number <= epoch_number;
        oldest_bit <= epoch_bit;
        oldest_data <= 1'b1;
      end else if (merge_start && waiting_after == 32'd1) begin
        second_data <= 1'b1;
      end
    end
  end

  // walk the sets and stash pairs of every level, /64 first

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      word[way] = read_word[way];
      match[way] = word[way].pending && word[way].epoch == oldest_bit && word[way].estimate != '0;
    end
  end

  assign advance = (state == STATE_CAPTURE && match == '0) || (state == STATE_CLEAR && access_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_NEXT;
      level <= 2'd3;
      item <= '0;
      scan_finished <= 1'b0;
    end else begin
      unique case (state)
        STATE_NEXT: begin
          if (marker_push) begin
            level <= 2'd3;
            item <= '0;
            scan_finished <= 1'b0;
          end else if (waiting != '0 && oldest_data && !scan_finished && level_ready
                       && buffer_valid == '0) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (access_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state <= (match == '0) ? STATE_NEXT : STATE_CLEAR;
        end
        default: begin
          if (access_grant) begin
            state <= STATE_NEXT;
          end
        end
      endcase
      if (advance) begin
        item <= (item == 7'(LAST_ITEM)) ? '0 : item + 1'b1;
        if (item == 7'(LAST_ITEM)) begin
          level <= level - 1'b1;
          scan_finished <= level == 2'd0;
        end
      end
    end
  end

  // The words are written empty as their records enter the buffer, which
  // needs one free cycle of the list.
  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE) begin
      access_mask <= match;
    end
  end

  assign access_request = state == STATE_READ || state == STATE_CLEAR;
  assign access_write = state == STATE_CLEAR;
  assign access_level = level;
  assign access_item = item;

  // record buffer

  function automatic logic [RECORD_BITS-1:0] data_record(input logic [63:0] prefix, input logic [1:0] region,
                                                         input logic [30:0] count, input logic [30:0] estimate);
    return {prefix, region, estimate == COUNT_MAX, 1'b0, count};
  endfunction

  assign buffer_pop = buffer_valid[0] && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else if (state == STATE_CAPTURE && match != '0) begin
      buffer_valid <= {&match, 1'b1};
    end else if (marker_push) begin
      buffer_valid <= buffer_pop ? 2'b01 : {buffer_valid[0], 1'b1};
    end else if (buffer_pop) begin
      buffer_valid <= {1'b0, buffer_valid[1]};
    end
  end

  // A capture only starts with the buffer empty, so it fills both entries.
  always_ff @(posedge clk) begin
    if (state == STATE_CAPTURE && match != '0) begin
      if (match[0]) begin
        buffer_data[0] <= data_record(word[0].prefix, level, word[0].estimate, word[0].sum);
      end else begin
        buffer_data[0] <= data_record(word[1].prefix, level, word[1].estimate, word[1].sum);
      end
      buffer_data[1] <= data_record(word[1].prefix, level, word[1].estimate, word[1].sum);
      buffer_marker <= '0;
    end else if (marker_push) begin
      if (buffer_valid[0] && !buffer_pop) begin
        buffer_data[1] <= {32'h0, oldest_number, 2'd0, 1'b1, 32'h0};
        buffer_marker[1] <= 1'b1;
      end else begin
        buffer_data[0] <= {32'h0, oldest_number, 2'd0, 1'b1, 32'h0};
        buffer_marker[0] <= 1'b1;
      end
    end else if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
      buffer_marker[0] <= buffer_marker[1];
    end
  end

  assign record_valid = buffer_valid[0];
  assign record_data = buffer_data[0];

  // count data records as they enter the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_report <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      ev_report <= buffer_pop && !buffer_marker[0];
      ev_saturated <= buffer_pop && !buffer_marker[0] && buffer_data[0][32];
    end
  end

endmodule
