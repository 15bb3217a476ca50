// Heavy-candidate list

module lachute_list
  import lachute_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // report requests from split control, and its table writes
  input  logic [LEVELS-1:0]           req_valid,
  input  logic [KEY_BITS-1:0]         req_key,
  input  logic [LEVELS-2:0][8:0]      req_parent,
  input  logic [LEVELS-2:0]           req_parent_replaced,
  input  logic                        table_write_valid,
  input  logic [1:0]                  table_write_level,
  input  logic [8:0]                  table_write_word,
  input  logic                        table_write_replaces,

  // merge queries through the key path
  output logic                        query_valid,
  output logic [1:0]                  query_level,
  output logic [63:0]                 query_prefix,
  input  logic                        query_result_valid,
  input  logic [30:0]                 query_result_value,

  // epoch sequencing
  input  logic                        epoch_bit,
  input  logic [31:0]                 epoch_number,
  input  logic                        merge_start,
  output logic [LEVELS-1:0]           pass_done,
  output logic                        merge_done,
  output logic                        merge_active,
  input  logic                        list_clear_start,
  output logic                        list_clear_done,
  input  logic [30:0]                 active_report_threshold,

  input  logic                        scan_en,

  // report stream
  output logic                        report_valid,
  input  logic                        report_ready,
  output logic [RECORD_BITS-1:0]      report_data,

  // status events
  output logic                        ev_report,
  output logic                        ev_saturated,
  output logic                        ev_list_loss,
  output logic                        ev_request_dropped,
  output logic                        ev_report_dropped
);

  localparam int REQUEST_LIMIT = 64;

  logic                    requests_waiting;
  logic                    merge_begin;
  logic                    request_valid;
  logic [1:0]              request_level;
  logic [63:0]             request_prefix;
  logic [1:0][5:0]         request_set;
  logic [30:0]             request_estimate;
  logic                    request_pop;
  logic                    row_valid;
  logic [KEY_BITS-1:0]     row_key;
  logic [LEVELS-1:0]       row_levels;
  logic [LEVELS-1:0]       refused;
  logic                    queue_waiting;
  logic                    found_current;
  logic [1:0]              found_level;

  logic                    drop_reports;
  logic [LEVELS-1:0]       written_levels;
  logic                    stream_request;
  logic                    stream_write;
  logic [1:0]              stream_level;
  logic [6:0]              stream_item;
  logic [1:0]              stream_mask;
  logic                    stream_grant;
  logic [1:0][LIST_WORD_BITS-1:0] read_word;

  logic                    record_valid;
  logic [RECORD_BITS-1:0]  record_data;
  logic                    record_ready;

  logic [1:0]                        ram_enable;
  logic [1:0]                        ram_write;
  logic [1:0][LIST_ADDRESS_BITS-1:0] ram_address;
  logic [1:0][LIST_WORD_BITS-1:0]    ram_write_data;
  logic [1:0][LIST_WORD_BITS-1:0]    ram_read_data;

  // report requests
  lachute_request_filter #(
    .LIMIT (REQUEST_LIMIT)
  ) u_filter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_key              (req_key),
    .req_parent           (req_parent),
    .req_parent_replaced  (req_parent_replaced),
    .table_write_valid    (table_write_valid),
    .table_write_level    (table_write_level),
    .table_write_word     (table_write_word),
    .table_write_replaces (table_write_replaces),
    .flush                (merge_begin || list_clear_start),
    .found_current        (found_current),
    .found_level          (found_level),
    .row_valid            (row_valid),
    .row_key              (row_key),
    .row_levels           (row_levels),
    .refused              (refused)
  );

  lachute_request_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .row_valid          (row_valid),
    .row_key            (row_key),
    .row_levels         (row_levels),
    .refused            (refused),
    .flush              (merge_begin || list_clear_start),
    .head_valid         (request_valid),
    .head_level         (request_level),
    .head_prefix        (request_prefix),
    .head_set           (request_set),
    .pop                (request_pop),
    .waiting            (queue_waiting),
    .ev_request_dropped (ev_request_dropped)
  );

  assign requests_waiting = queue_waiting || row_valid || req_valid != '0;

  // An insert writes the report threshold, never 0 in force, as the
  // estimate. The merge replaces it with the final estimate before anything
  // reads it.
  assign request_estimate = active_report_threshold;

  // inserts, merge and stash
  lachute_list_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .epoch_bit          (epoch_bit),
    .merge_start        (merge_start),
    .drop_reports       (drop_reports),
    .report_threshold   (active_report_threshold),
    .pass_done          (pass_done),
    .merge_done         (merge_done),
    .merge_active       (merge_active),
    .written_levels     (written_levels),
    .list_clear_start   (list_clear_start),
    .list_clear_done    (list_clear_done),
    .request_valid      (request_valid),
    .request_level      (request_level),
    .request_prefix     (request_prefix),
    .request_set        (request_set),
    .request_estimate   (request_estimate),
    .request_pop        (request_pop),
    .requests_waiting   (requests_waiting),
    .merge_begin        (merge_begin),
    .query_valid        (query_valid),
    .query_level        (query_level),
    .query_prefix       (query_prefix),
    .query_result_valid (query_result_valid),
    .query_result_value (query_result_value),
    .stream_request     (stream_request),
    .stream_write       (stream_write),
    .stream_level       (stream_level),
    .stream_item        (stream_item),
    .stream_mask        (stream_mask),
    .stream_grant       (stream_grant),
    .read_word          (read_word),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data),
    .ev_list_loss       (ev_list_loss),
    .found_current      (found_current),
    .found_level        (found_level),
    .ev_report_dropped  (ev_report_dropped)
  );

  // list macros, one per way
  for (genvar way = 0; way < 2; way++) begin : g_way
    list_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address[way]),
      .write_data (ram_write_data[way]),
      .read_data  (ram_read_data[way])
    );
  end

  // report records
  lachute_report_stream u_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .merge_start    (merge_start),
    .epoch_number   (epoch_number),
    .epoch_bit      (epoch_bit),
    .drop_reports   (drop_reports),
    .written_levels (written_levels),
    .access_request (stream_request),
    .access_write   (stream_write),
    .access_level   (stream_level),
    .access_item    (stream_item),
    .access_mask    (stream_mask),
    .access_grant   (stream_grant),
    .read_word      (read_word),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .ev_report      (ev_report),
    .ev_saturated   (ev_saturated)
  );

  lachute_report_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (record_valid),
    .in_data      (record_data),
    .in_ready     (record_ready),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data)
  );

endmodule
