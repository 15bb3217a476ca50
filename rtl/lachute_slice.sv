// Level slice

module lachute_slice
  import lachute_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cmd_valid,
  input  logic [1:0]                   cmd_op,
  input  logic [KEY_BITS-1:0]          cmd_prefix,
  input  logic [UNITS_BITS-1:0]        cmd_units,
  input  logic                         cmd_epoch,
  input  logic [COUNT_BITS-1:0]        cfg_split_threshold,
  input  logic [COUNT_BITS-1:0]        cfg_report_threshold,
  output logic                         est_valid,
  output logic [COUNT_BITS-1:0]        est_value,
  output logic                         est_split,
  output logic                         est_report,
  output logic                         slice_busy,
  // Scan ports stay open here because the chains are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                         slice_rst_n;
  logic                         command_valid;
  logic [1:0]                   command_op;
  logic [KEY_BITS-1:0]          command_prefix;
  logic [UNITS_BITS-1:0]        command_units;
  logic                         command_epoch;
  logic [COUNT_BITS-1:0]        split_threshold;
  logic [COUNT_BITS-1:0]        report_threshold;

  logic                         command_taken;
  logic                         issue_update;
  logic                         issue_query;
  logic                         issue_lookup;
  logic                         start_sweep;
  logic                         start_clear;

  logic                         sequencer_active;
  logic                         sequencer_active_next;
  logic                         sweep_issue;
  logic                         clear_issue;
  logic [BANK_ADDRESS_BITS-1:0] sequencer_word;
  logic                         sequencer_epoch;

  logic                         read_update;
  logic                         read_query;
  logic                         read_sweep;
  logic                         read_clear;
  logic [UNITS_BITS-1:0]        read_units;
  logic                         read_epoch;
  logic                         result_valid;
  logic                         written_valid;

  logic [SKETCH_ROWS-1:0][COUNT_BITS-1:0] row_count;
  logic                         min_valid;
  logic [COUNT_BITS-1:0]        min_value;
  logic                         min_split;
  logic                         min_report;

  // Register the inputs
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    command_valid <= cmd_valid;
    command_op <= cmd_op;
    command_prefix <= cmd_prefix;
    command_units <= cmd_units;
    command_epoch <= cmd_epoch;
    split_threshold <= cfg_split_threshold;
    report_threshold <= cfg_report_threshold;
  end

  // Decode the command
  // A command that arrives while a sweep or clear is running is dropped.
  assign command_taken = command_valid & slice_rst_n & !sequencer_active;
  assign issue_update = command_taken & (command_op == OP_UPDATE);
  assign issue_query = command_taken & (command_op == OP_QUERY);
  assign issue_lookup = issue_update | issue_query;
  assign start_sweep = command_taken & (command_op == OP_SWEEP);
  assign start_clear = command_taken & (command_op == OP_CLEAR);

  lachute_slice_sweep u_sweep (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .start_sweep   (start_sweep),
    .start_clear   (start_clear),
    .command_epoch (command_epoch),
    .active        (sequencer_active),
    .active_next   (sequencer_active_next),
    .sweep_issue   (sweep_issue),
    .clear_issue   (clear_issue),
    .word          (sequencer_word),
    .epoch         (sequencer_epoch)
  );

  // Register the read stage
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      read_update <= 1'b0;
      read_query <= 1'b0;
      read_sweep <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_update <= issue_update;
      read_query <= issue_query;
      read_sweep <= sweep_issue;
      read_clear <= clear_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_units <= issue_update ? command_units : '0;
    read_epoch <= sequencer_active ? sequencer_epoch : command_epoch;
  end

  // Rows
  for (genvar row = 0; row < SKETCH_ROWS; row++) begin : rows
    lachute_slice_row #(
      .ROW (row)
    ) u_row (
      .clk              (clk),
      .rst_n            (slice_rst_n),
      .prefix           (command_prefix),
      .issue_lookup     (issue_lookup),
      .sequencer_active (sequencer_active),
      .sequencer_read   (sweep_issue),
      .sequencer_word   (sequencer_word),
      .read_update      (read_update),
      .read_lookup      (read_update | read_query),
      .read_sweep       (read_sweep),
      .read_clear       (read_clear),
      .read_units       (read_units),
      .read_epoch       (read_epoch),
      .row_count        (row_count[row])
    );
  end

  // Track the estimate through the result and written stages
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      result_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      result_valid <= read_update | read_query;
      written_valid <= result_valid;
    end
  end

  lachute_slice_min u_min (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .count_valid      (written_valid),
    .row_count        (row_count),
    .split_threshold  (split_threshold),
    .report_threshold (report_threshold),
    .min_valid        (min_valid),
    .min_value        (min_value),
    .min_split        (min_split),
    .min_report       (min_report)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    est_value <= min_value;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      est_valid <= 1'b0;
      est_split <= 1'b0;
      est_report <= 1'b0;
      slice_busy <= 1'b0;
    end else begin
      est_valid <= min_valid;
      est_split <= min_split;
      est_report <= min_report;
      slice_busy <= sequencer_active_next;
    end
  end

  assign scan_out = '0;

endmodule
