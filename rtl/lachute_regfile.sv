// Ring register file

module lachute_regfile
  import lachute_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // ring node access
  input  logic                         reg_write,
  input  logic [RING_ADDRESS_BITS-1:0] reg_address,
  input  logic [RING_DATA_BITS-1:0]    reg_write_data,
  output logic [RING_DATA_BITS-1:0]    reg_read_data,

  // configuration registers
  output logic [31:0]                  epoch_length,
  output logic [COUNT_BITS-1:0]        split_threshold,
  output logic [COUNT_BITS-1:0]        report_threshold,
  output logic                         config_write,
  output logic                         snapshot_write,

  // status
  input  logic                         config_busy,
  input  logic                         snapshot_valid,
  input  logic                         core_ready,
  output logic [3:0]                   counter_index,
  input  logic [31:0]                  counter_read_data
);

  logic write_epoch_length;
  logic write_split_threshold;
  logic write_report_threshold;
  logic counter_selected;

  // Decode writes
  assign write_epoch_length = reg_write & (reg_address == REG_EPOCH_LENGTH);
  assign write_split_threshold = reg_write & (reg_address == REG_SPLIT_THRESHOLD);
  assign write_report_threshold = reg_write & (reg_address == REG_REPORT_THRESHOLD);
  assign config_write = write_epoch_length | write_split_threshold | write_report_threshold;
  assign snapshot_write = reg_write & (reg_address == REG_SNAPSHOT);

  // Configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      epoch_length <= EPOCH_LENGTH_RESET;
      split_threshold <= SPLIT_THRESHOLD_RESET;
      report_threshold <= REPORT_THRESHOLD_RESET;
    end else begin
      if (write_epoch_length) begin
        epoch_length <= reg_write_data;
      end
      if (write_split_threshold) begin
        split_threshold <= reg_write_data[COUNT_BITS-1:0];
      end
      if (write_report_threshold) begin
        report_threshold <= reg_write_data[COUNT_BITS-1:0];
      end
    end
  end

  // Select a counter of the snapshot bank
  assign counter_index = reg_address[3:0];
  assign counter_selected = (reg_address[RING_ADDRESS_BITS-1:4] == REG_COUNTER_BASE[RING_ADDRESS_BITS-1:4]);

  // Read mux
  always_comb begin
    reg_read_data = '0;
    if (counter_selected) begin
      reg_read_data = counter_read_data;
    end else begin
      case (reg_address)
        REG_ID: reg_read_data = ID_VALUE;
        REG_STATUS: reg_read_data = {29'd0, core_ready, snapshot_valid, config_busy};
        REG_EPOCH_LENGTH: reg_read_data = epoch_length;
        REG_SPLIT_THRESHOLD: reg_read_data = {1'b0, split_threshold};
        REG_REPORT_THRESHOLD: reg_read_data = {1'b0, report_threshold};
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
