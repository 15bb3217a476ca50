// lachute top level

module lachute
  import lachute_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // key stream
  input  logic                     key_valid,
  output logic                     key_ready,
  input  logic [KEY_BITS-1:0]      key_data,
  input  logic [LENGTH_BITS-1:0]   key_len,

  // report stream
  output logic                     report_valid,
  input  logic                     report_ready,
  output logic [RECORD_BITS-1:0]   report_data,

  // register ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [RING_BITS-1:0]     ring_in,
  output logic [RING_BITS-1:0]     ring_out,
  output logic                     ring_ready,
  input  logic [3:0]               ring_node_id,

  // scan
  // The top's own chains are stitched in the flow, so their scan_in bits stay open here.
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // resets
  logic                              core_rst_n;
  logic                              ring_rst_n_sync;
  logic                              core_rst_n_ring;
  logic                              slice_rst_n;

  // slices, index 0 is the /16 slice
  logic [LEVELS-1:0]                 slice_cmd_valid;
  logic [LEVELS-1:0][1:0]            slice_cmd_op;
  logic [LEVELS-1:0][KEY_BITS-1:0]   slice_cmd_prefix;
  logic [LEVELS-1:0][UNITS_BITS-1:0] slice_cmd_units;
  logic [LEVELS-1:0]                 slice_cmd_epoch;
  logic [LEVELS-1:0][COUNT_BITS-1:0] slice_split_threshold;
  logic [LEVELS-1:0][COUNT_BITS-1:0] slice_report_threshold;
  logic [LEVELS-1:0]                 slice_est_valid;
  logic [LEVELS-1:0][COUNT_BITS-1:0] slice_est_value;
  logic [LEVELS-1:0]                 slice_est_split;
  logic [LEVELS-1:0]                 slice_est_report;
  logic [LEVELS-1:0]                 slice_busy;

  // key path and candidate list
  logic [LEVELS-1:0]                 req_valid;
  logic [KEY_BITS-1:0]               req_key;
  logic [LEVELS-2:0][8:0]            req_parent;
  logic [LEVELS-2:0]                 req_parent_replaced;
  logic                              table_write_valid;
  logic [1:0]                        table_write_level;
  logic [8:0]                        table_write_word;
  logic                              table_write_replaces;
  logic                              query_valid;
  logic [1:0]                        query_level;
  logic [KEY_BITS-1:0]               query_prefix;
  logic                              query_result_valid;
  logic [COUNT_BITS-1:0]             query_result_value;
  logic                              epoch_bit;
  logic [31:0]                       epoch_number;
  logic                              merge_start;
  logic [LEVELS-1:0]                 pass_done;
  logic                              merge_done;
  logic                              merge_active;
  logic                              list_clear_start;
  logic                              list_clear_done;
  logic [COUNT_BITS-1:0]             active_report_threshold;

  // configuration
  logic                              cfg_image_valid;
  logic [31:0]                       cfg_epoch_length;
  logic [COUNT_BITS-1:0]             cfg_split_threshold;
  logic [COUNT_BITS-1:0]             cfg_report_threshold;

  // events
  logic                              ev_key;
  logic                              ev_split;
  logic                              ev_split_dropped;
  logic                              ev_list_loss;
  logic                              ev_report;
  logic                              ev_saturated;
  logic                              ev_request_dropped;
  logic                              ev_report_dropped;
  logic                              ev_epoch;

  // ring side
  logic                              reg_write;
  logic [RING_ADDRESS_BITS-1:0]      reg_address;
  logic [RING_DATA_BITS-1:0]         reg_write_data;
  logic [RING_DATA_BITS-1:0]         reg_read_data;
  logic [31:0]                       epoch_length;
  logic [COUNT_BITS-1:0]             split_threshold;
  logic [COUNT_BITS-1:0]             report_threshold;
  logic                              config_write;
  logic                              snapshot_write;
  logic                              config_busy;
  logic                              snapshot_valid;
  logic                              core_ready;
  logic [3:0]                        counter_index;
  logic [31:0]                       counter_read_data;

  lachute_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_n_sync (ring_rst_n_sync),
    .core_rst_n_ring (core_rst_n_ring)
  );

  // Register the slice reset
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  lachute_keypath u_keypath (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .key_valid               (key_valid),
    .key_ready               (key_ready),
    .key_data                (key_data),
    .key_len                 (key_len),
    .slice_cmd_valid         (slice_cmd_valid),
    .slice_cmd_op            (slice_cmd_op),
    .slice_cmd_prefix        (slice_cmd_prefix),
    .slice_cmd_units         (slice_cmd_units),
    .slice_cmd_epoch         (slice_cmd_epoch),
    .slice_split_threshold   (slice_split_threshold),
    .slice_report_threshold  (slice_report_threshold),
    .slice_est_valid         (slice_est_valid),
    .slice_est_value         (slice_est_value),
    .slice_est_split         (slice_est_split),
    .slice_est_report        (slice_est_report),
    .slice_busy              (slice_busy),
    .req_valid               (req_valid),
    .req_key                 (req_key),
    .req_parent              (req_parent),
    .req_parent_replaced     (req_parent_replaced),
    .table_write_valid       (table_write_valid),
    .table_write_level       (table_write_level),
    .table_write_word        (table_write_word),
    .table_write_replaces    (table_write_replaces),
    .query_valid             (query_valid),
    .query_level             (query_level),
    .query_prefix            (query_prefix),
    .query_result_valid      (query_result_valid),
    .query_result_value      (query_result_value),
    .epoch_bit               (epoch_bit),
    .epoch_number            (epoch_number),
    .merge_start             (merge_start),
    .pass_done               (pass_done),
    .merge_done              (merge_done),
    .merge_active            (merge_active),
    .list_clear_start        (list_clear_start),
    .list_clear_done         (list_clear_done),
    .active_report_threshold (active_report_threshold),
    .cfg_image_valid         (cfg_image_valid),
    .cfg_epoch_length        (cfg_epoch_length),
    .cfg_split_threshold     (cfg_split_threshold),
    .cfg_report_threshold    (cfg_report_threshold),
    .scan_en                 (scan_en),
    .ev_key                  (ev_key),
    .ev_split                (ev_split),
    .ev_split_dropped        (ev_split_dropped),
    .ev_epoch                (ev_epoch)
  );

  lachute_list u_list (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .req_valid               (req_valid),
    .req_key                 (req_key),
    .req_parent              (req_parent),
    .req_parent_replaced     (req_parent_replaced),
    .table_write_valid       (table_write_valid),
    .table_write_level       (table_write_level),
    .table_write_word        (table_write_word),
    .table_write_replaces    (table_write_replaces),
    .query_valid             (query_valid),
    .query_level             (query_level),
    .query_prefix            (query_prefix),
    .query_result_valid      (query_result_valid),
    .query_result_value      (query_result_value),
    .epoch_bit               (epoch_bit),
    .epoch_number            (epoch_number),
    .merge_start             (merge_start),
    .pass_done               (pass_done),
    .merge_done              (merge_done),
    .merge_active            (merge_active),
    .list_clear_start        (list_clear_start),
    .list_clear_done         (list_clear_done),
    .active_report_threshold (active_report_threshold),
    .scan_en                 (scan_en),
    .report_valid            (report_valid),
    .report_ready            (report_ready),
    .report_data             (report_data),
    .ev_report               (ev_report),
    .ev_saturated            (ev_saturated),
    .ev_list_loss            (ev_list_loss),
    .ev_request_dropped      (ev_request_dropped),
    .ev_report_dropped       (ev_report_dropped)
  );

  // Level slices
  lachute_slice u_slice16 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .cmd_valid            (slice_cmd_valid[0]),
    .cmd_op               (slice_cmd_op[0]),
    .cmd_prefix           (slice_cmd_prefix[0]),
    .cmd_units            (slice_cmd_units[0]),
    .cmd_epoch            (slice_cmd_epoch[0]),
    .cfg_split_threshold  (slice_split_threshold[0]),
    .cfg_report_threshold (slice_report_threshold[0]),
    .est_valid            (slice_est_valid[0]),
    .est_value            (slice_est_value[0]),
    .est_split            (slice_est_split[0]),
    .est_report           (slice_est_report[0]),
    .slice_busy           (slice_busy[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  lachute_slice u_slice32 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .cmd_valid            (slice_cmd_valid[1]),
    .cmd_op               (slice_cmd_op[1]),
    .cmd_prefix           (slice_cmd_prefix[1]),
    .cmd_units            (slice_cmd_units[1]),
    .cmd_epoch            (slice_cmd_epoch[1]),
    .cfg_split_threshold  (slice_split_threshold[1]),
    .cfg_report_threshold (slice_report_threshold[1]),
    .est_valid            (slice_est_valid[1]),
    .est_value            (slice_est_value[1]),
    .est_split            (slice_est_split[1]),
    .est_report           (slice_est_report[1]),
    .slice_busy           (slice_busy[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  lachute_slice u_slice48 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .cmd_valid            (slice_cmd_valid[2]),
    .cmd_op               (slice_cmd_op[2]),
    .cmd_prefix           (slice_cmd_prefix[2]),
    .cmd_units            (slice_cmd_units[2]),
    .cmd_epoch            (slice_cmd_epoch[2]),
    .cfg_split_threshold  (slice_split_threshold[2]),
    .cfg_report_threshold (slice_report_threshold[2]),
    .est_valid            (slice_est_valid[2]),
    .est_value            (slice_est_value[2]),
    .est_split            (slice_est_split[2]),
    .est_report           (slice_est_report[2]),
    .slice_busy           (slice_busy[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  lachute_slice u_slice64 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .cmd_valid            (slice_cmd_valid[3]),
    .cmd_op               (slice_cmd_op[3]),
    .cmd_prefix           (slice_cmd_prefix[3]),
    .cmd_units            (slice_cmd_units[3]),
    .cmd_epoch            (slice_cmd_epoch[3]),
    .cfg_split_threshold  (slice_split_threshold[3]),
    .cfg_report_threshold (slice_report_threshold[3]),
    .est_valid            (slice_est_valid[3]),
    .est_value            (slice_est_value[3]),
    .est_split            (slice_est_split[3]),
    .est_report           (slice_est_report[3]),
    .slice_busy           (slice_busy[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // Register ring
  lachute_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_node_id   (ring_node_id),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .ring_ready     (ring_ready),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  lachute_regfile u_regfile (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n_sync),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .epoch_length      (epoch_length),
    .split_threshold   (split_threshold),
    .report_threshold  (report_threshold),
    .config_write      (config_write),
    .snapshot_write    (snapshot_write),
    .config_busy       (config_busy),
    .snapshot_valid    (snapshot_valid),
    .core_ready        (core_ready),
    .counter_index     (counter_index),
    .counter_read_data (counter_read_data)
  );

  // Clock-domain crossings
  lachute_config_cdc u_config (
    .scan_en              (scan_en),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n_sync),
    .core_rst_n_ring      (core_rst_n_ring),
    .config_write         (config_write),
    .epoch_length         (epoch_length),
    .split_threshold      (split_threshold),
    .report_threshold     (report_threshold),
    .config_busy          (config_busy),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_image_valid      (cfg_image_valid),
    .cfg_epoch_length     (cfg_epoch_length),
    .cfg_split_threshold  (cfg_split_threshold),
    .cfg_report_threshold (cfg_report_threshold)
  );

  lachute_status u_status (
    .scan_en            (scan_en),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .key_ready          (key_ready),
    .ev_key             (ev_key),
    .ev_split           (ev_split),
    .ev_split_dropped   (ev_split_dropped),
    .ev_list_loss       (ev_list_loss),
    .ev_report          (ev_report),
    .ev_saturated       (ev_saturated),
    .ev_request_dropped (ev_request_dropped),
    .ev_report_dropped  (ev_report_dropped),
    .ev_epoch           (ev_epoch),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n_sync),
    .snapshot_write     (snapshot_write),
    .counter_index      (counter_index),
    .counter_read_data  (counter_read_data),
    .snapshot_valid     (snapshot_valid),
    .core_ready         (core_ready)
  );

  // Tie off the top chains
  assign scan_out[SCAN_CHAINS-1:LEVELS*SLICE_SCAN_CHAINS] = '0;

endmodule
