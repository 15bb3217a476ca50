// Report output register

module lachute_report_out
  import lachute_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [RECORD_BITS-1:0] in_data,
  output logic                   in_ready,

  output logic                   report_valid,
  input  logic                   report_ready,
  output logic [RECORD_BITS-1:0] report_data
);

  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_data;
  logic                   accept;
  logic                   output_load;

  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;

  // report_ready enables both registers without a register of its own, so a
  // record is held for exactly the cycles in which ready is low
  assign output_load = !report_valid || report_ready;

  // output and skid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      report_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // output record
  always_ff @(posedge clk) begin
    if (output_load) begin
      report_data <= skid_valid ? skid_data : in_data;
    end
  end

  // record taken while the output holds
  always_ff @(posedge clk) begin
    if (!output_load && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
