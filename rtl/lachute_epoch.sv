// Epoch control

module lachute_epoch
  import lachute_pkg::*;
  import lachute_keypath_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // key stream
  input  logic                  split_take,
  output logic                  key_ready,

  // pending configuration
  input  logic                  cfg_image_valid,
  input  logic [31:0]           cfg_epoch_length,
  input  logic [COUNT_BITS-1:0] cfg_split_threshold,
  input  logic [COUNT_BITS-1:0] cfg_report_threshold,
  output logic [COUNT_BITS-1:0] active_split_threshold,
  output logic [COUNT_BITS-1:0] active_report_threshold,

  // candidate list
  output logic                  epoch_bit,
  output logic [31:0]           epoch_number,
  output logic                  merge_start,
  input  logic [LEVELS-1:0]     pass_done,
  input  logic                  merge_done,
  output logic                  list_clear_start,
  input  logic                  list_clear_done,

  // slices and tables
  output logic [LEVELS-1:0]     sweep_valid,
  output logic [1:0]            sweep_op,
  input  logic [LEVELS-1:0]     busy,
  output logic                  table_clear,
  output logic                  table_sweep,
  input  logic                  table_busy,

  output logic                  ev_epoch
);

  typedef enum logic [2:0] {
    STATE_RESET,
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_MERGE
  } state_t;

  state_t            state;
  logic [3:0]        wait_count;
  logic [31:0]       timer;
  logic [LEVELS-1:0] slice_issued;
  logic [LEVELS-1:0] slice_seen_busy;
  logic [LEVELS-1:0] slice_done;
  logic              list_done_seen;
  logic              open_epoch;
  logic              end_pause;
  logic              last_cycle;

  assign slice_done = slice_seen_busy & ~busy;

  // Send the clear after reset and the slice sweeps in the pause
  always_comb begin
    sweep_valid = '0;
    sweep_op = OP_SWEEP;
    if (state == STATE_CLEAR) begin
      sweep_valid = '1;
      sweep_op = OP_CLEAR;
    end else if (state == STATE_MERGE) begin
      sweep_valid = pass_done & ~slice_issued;
    end
  end

  assign table_clear = state == STATE_CLEAR;
  assign table_sweep = state == STATE_DRAIN && wait_count == '0;

  // Open a new epoch once every clear or sweep has finished
  always_comb begin
    end_pause = &slice_issued && &slice_done && list_done_seen && !table_busy;
    open_epoch = 1'b0;
    if (state == STATE_CLEAR_WAIT) begin
      open_epoch = end_pause && cfg_image_valid;
    end else if (state == STATE_MERGE) begin
      open_epoch = end_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_RESET;
      wait_count <= 4'(RESET_WAIT_CYCLES - 1);
      key_ready <= 1'b0;
    end else begin
      case (state)
        // Wait a few cycles so that the slices, whose reset passes one more register, take the clear.
        STATE_RESET: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_CLEAR_WAIT;
        end
        STATE_OPEN: begin
          key_ready <= !last_cycle && !split_take;
          if (last_cycle) begin
            state <= STATE_DRAIN;
            wait_count <= 4'(DRAIN_CYCLES - 1);
          end
        end
        STATE_DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0) begin
            state <= STATE_MERGE;
          end
        end
        default: begin
          if (open_epoch) begin
            state <= STATE_OPEN;
            key_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count down the cycles left in the open epoch
  always_ff @(posedge clk) begin
    if (open_epoch) begin
      if (cfg_epoch_length < EPOCH_LENGTH_MIN) begin
        timer <= EPOCH_LENGTH_MIN - 32'd1;
      end else begin
        timer <= cfg_epoch_length - 32'd1;
      end
    end else if (state == STATE_OPEN) begin
      timer <= timer - 32'd1;
    end
  end

  // Flag the last open cycle one cycle ahead, off the timer's borrow path
  always_ff @(posedge clk) begin
    if (!rst_n || open_epoch) begin
      last_cycle <= 1'b0;
    end else if (state == STATE_OPEN) begin
      last_cycle <= timer == 32'd1;
    end
  end

  // Track the slices and the list through the clear and the pause. A slice is done only once its
  // busy flag has been seen high and has fallen again, because busy rises a few cycles after the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_issued <= '0;
      slice_seen_busy <= '0;
      list_done_seen <= 1'b0;
    end else if (state == STATE_OPEN) begin
      slice_issued <= '0;
      slice_seen_busy <= '0;
      list_done_seen <= 1'b0;
    end else begin
      slice_issued <= slice_issued | sweep_valid;
      slice_seen_busy <= slice_seen_busy | (slice_issued & busy);
      if ((state == STATE_CLEAR_WAIT && list_clear_done) || (state == STATE_MERGE && merge_done)) begin
        list_done_seen <= 1'b1;
      end
    end
  end

  // Pulse the list handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_start <= 1'b0;
      list_clear_start <= 1'b0;
    end else begin
      merge_start <= table_sweep;
      list_clear_start <= state == STATE_CLEAR;
    end
  end

  // Flip the epoch bit and count the epoch as the pause ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_bit <= 1'b0;
      epoch_number <= '0;
      ev_epoch <= 1'b0;
    end else begin
      ev_epoch <= state == STATE_MERGE && open_epoch;
      if (state == STATE_MERGE && open_epoch) begin
        epoch_bit <= !epoch_bit;
        epoch_number <= epoch_number + 32'd1;
      end
    end
  end

  // Load the active thresholds at each epoch start
  logic config_clock;
  logic config_load;

  assign config_load = open_epoch || !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      active_split_threshold <= SPLIT_THRESHOLD_RESET;
      active_report_threshold <= REPORT_THRESHOLD_RESET;
    end else begin
      active_split_threshold <= cfg_split_threshold;
      if (cfg_report_threshold == '0) begin
        active_report_threshold <= 31'd1;
      end else begin
        active_report_threshold <= cfg_report_threshold;
      end
    end
  end

endmodule
