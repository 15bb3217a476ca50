// Key path and epoch control

module lachute_keypath
  import lachute_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // key stream
  input  logic                              key_valid,
  output logic                              key_ready,
  input  logic [KEY_BITS-1:0]               key_data,
  input  logic [LENGTH_BITS-1:0]            key_len,

  // slice commands, index 0 is the /16 slice
  output logic [LEVELS-1:0]                 slice_cmd_valid,
  output logic [LEVELS-1:0][1:0]            slice_cmd_op,
  output logic [LEVELS-1:0][KEY_BITS-1:0]   slice_cmd_prefix,
  output logic [LEVELS-1:0][UNITS_BITS-1:0] slice_cmd_units,
  output logic [LEVELS-1:0]                 slice_cmd_epoch,
  output logic [LEVELS-1:0][COUNT_BITS-1:0] slice_split_threshold,
  output logic [LEVELS-1:0][COUNT_BITS-1:0] slice_report_threshold,

  // slice estimates
  input  logic [LEVELS-1:0]                 slice_est_valid,
  input  logic [LEVELS-1:0][COUNT_BITS-1:0] slice_est_value,
  input  logic [LEVELS-1:0]                 slice_est_split,
  input  logic [LEVELS-1:0]                 slice_est_report,
  input  logic [LEVELS-1:0]                 slice_busy,

  // report requests and table writes to the candidate list's request filter
  output logic [LEVELS-1:0]                 req_valid,
  output logic [KEY_BITS-1:0]               req_key,
  output logic [LEVELS-2:0][8:0]            req_parent,
  output logic [LEVELS-2:0]                 req_parent_replaced,
  output logic                              table_write_valid,
  output logic [1:0]                        table_write_level,
  output logic [8:0]                        table_write_word,
  output logic                              table_write_replaces,

  // merge queries from the candidate list
  input  logic                              query_valid,
  input  logic [1:0]                        query_level,
  input  logic [KEY_BITS-1:0]               query_prefix,
  output logic                              query_result_valid,
  output logic [COUNT_BITS-1:0]             query_result_value,

  // epoch handshake with the candidate list
  output logic                              epoch_bit,
  output logic [31:0]                       epoch_number,
  output logic                              merge_start,
  input  logic [LEVELS-1:0]                 pass_done,
  input  logic                              merge_done,
  input  logic                              merge_active,
  output logic                              list_clear_start,
  input  logic                              list_clear_done,
  output logic [COUNT_BITS-1:0]             active_report_threshold,

  // pending configuration
  input  logic                              cfg_image_valid,
  input  logic [31:0]                       cfg_epoch_length,
  input  logic [COUNT_BITS-1:0]             cfg_split_threshold,
  input  logic [COUNT_BITS-1:0]             cfg_report_threshold,

  input  logic                              scan_en,

  // events
  output logic                              ev_key,
  output logic                              ev_split,
  output logic                              ev_split_dropped,
  output logic                              ev_epoch
);

  import lachute_keypath_pkg::*;

  logic                                          key0_valid;
  logic [KEY_BITS-1:0]                           key0;
  logic [LENGTH_BITS-1:0]                        length0;
  logic [TAG_BITS-1:0]                           key1_upper;
  logic                                          key2_valid;
  logic [KEY_BITS-1:0]                           key2;
  logic [UNITS_BITS-1:0]                         units2;
  logic [LEVELS-1:0]                             enable2;
  logic [TABLE_MACROS-1:0][1:0]                  way_state2;
  logic [TABLE_MACROS-1:0]                       way_match2;

  logic                                          split_take;
  logic                                          write_valid;
  logic [1:0]                                    write_level;
  logic                                          write_way;
  logic [TABLE_ADDRESS_BITS-1:0]                 write_address;
  logic [TAG_BITS-1:0]                           write_tag;
  logic                                          write_replaces;

  logic [LEVELS-1:0]                             est_valid;
  logic [LEVELS-1:0]                             est_split;
  logic [LEVELS-1:0]                             est_report;
  logic [LEVELS-1:0]                             busy;

  logic [LEVELS-1:0]                             sweep_valid;
  logic [1:0]                                    sweep_op;
  logic                                          table_clear;
  logic                                          table_sweep;
  logic                                          table_busy;
  logic [COUNT_BITS-1:0]                         active_split_threshold;

  lachute_intake u_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_data  (key_data),
    .key_len   (key_len),
    .accepted  (key0_valid),
    .key       (key0),
    .length    (length0),
    .ev_key    (ev_key)
  );

  lachute_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .epoch_bit     (epoch_bit),
    .key0_valid    (key0_valid),
    .key0          (key0),
    .length0       (length0),
    .write_valid   (write_valid),
    .write_level   (write_level),
    .write_way     (write_way),
    .write_address (write_address),
    .write_tag     (write_tag),
    .table_clear   (table_clear),
    .table_sweep   (table_sweep),
    .table_busy    (table_busy),
    .key1_upper    (key1_upper),
    .key2_valid    (key2_valid),
    .key2          (key2),
    .units2        (units2),
    .enable2       (enable2),
    .way_state2    (way_state2),
    .way_match2    (way_match2)
  );

  lachute_fanout u_fanout (
    .clk                (clk),
    .rst_n              (rst_n),
    .epoch_bit          (epoch_bit),
    .key2_valid         (key2_valid),
    .key2               (key2),
    .units2             (units2),
    .enable2            (enable2),
    .merge_active       (merge_active),
    .query_valid        (query_valid),
    .query_level        (query_level),
    .query_prefix       (query_prefix),
    .query_result_valid (query_result_valid),
    .query_result_value (query_result_value),
    .sweep_valid        (sweep_valid),
    .sweep_op           (sweep_op),
    .slice_cmd_valid    (slice_cmd_valid),
    .slice_cmd_op       (slice_cmd_op),
    .slice_cmd_prefix   (slice_cmd_prefix),
    .slice_cmd_units    (slice_cmd_units),
    .slice_cmd_epoch    (slice_cmd_epoch),
    .slice_est_valid    (slice_est_valid),
    .slice_est_value    (slice_est_value),
    .slice_est_split    (slice_est_split),
    .slice_est_report   (slice_est_report),
    .slice_busy         (slice_busy),
    .est_valid          (est_valid),
    .est_split          (est_split),
    .est_report         (est_report),
    .busy               (busy)
  );

  lachute_split u_split (
    .clk              (clk),
    .rst_n            (rst_n),
    .key0_upper       (key0[KEY_BITS-1-:TAG_BITS]),
    .key1_upper       (key1_upper),
    .key2_valid       (key2_valid),
    .key2             (key2),
    .way_state2       (way_state2),
    .way_match2       (way_match2),
    .est_valid        (est_valid),
    .est_split        (est_split),
    .est_report       (est_report),
    .split_take       (split_take),
    .write_valid      (write_valid),
    .write_level      (write_level),
    .write_way        (write_way),
    .write_address    (write_address),
    .write_tag        (write_tag),
    .write_replaces   (write_replaces),
    .req_valid        (req_valid),
    .req_key          (req_key),
    .req_parent       (req_parent),
    .req_parent_replaced (req_parent_replaced),
    .ev_split         (ev_split),
    .ev_split_dropped (ev_split_dropped)
  );

  lachute_epoch u_epoch (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .split_take              (split_take),
    .key_ready               (key_ready),
    .cfg_image_valid         (cfg_image_valid),
    .cfg_epoch_length        (cfg_epoch_length),
    .cfg_split_threshold     (cfg_split_threshold),
    .cfg_report_threshold    (cfg_report_threshold),
    .active_split_threshold  (active_split_threshold),
    .active_report_threshold (active_report_threshold),
    .epoch_bit               (epoch_bit),
    .epoch_number            (epoch_number),
    .merge_start             (merge_start),
    .pass_done               (pass_done),
    .merge_done              (merge_done),
    .list_clear_start        (list_clear_start),
    .list_clear_done         (list_clear_done),
    .sweep_valid             (sweep_valid),
    .sweep_op                (sweep_op),
    .busy                    (busy),
    .table_clear             (table_clear),
    .table_sweep             (table_sweep),
    .table_busy              (table_busy),
    .ev_epoch                (ev_epoch)
  );

  // Pass each table write to the request filter
  assign table_write_valid = write_valid;
  assign table_write_level = write_level;
  assign table_write_word = {write_way, write_address};
  assign table_write_replaces = write_replaces;

  // Drive the thresholds of every slice from the active copy
  for (genvar level = 0; level < LEVELS; level++) begin : g_threshold
    assign slice_split_threshold[level] = active_split_threshold;
    assign slice_report_threshold[level] = active_report_threshold;
  end

endmodule
