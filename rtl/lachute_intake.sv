// Key intake

module lachute_intake
  import lachute_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   key_valid,
  input  logic                   key_ready,
  input  logic [KEY_BITS-1:0]    key_data,
  input  logic [LENGTH_BITS-1:0] key_len,

  output logic                   accepted,
  output logic [KEY_BITS-1:0]    key,
  output logic [LENGTH_BITS-1:0] length,
  output logic                   ev_key
);

  logic valid_in;
  logic ready_seen;

  // Register the pins with no logic ahead. The copy of key_ready marks the keys that were taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_in <= key_valid;
      ready_seen <= key_ready;
    end
  end

  always_ff @(posedge clk) begin
    key <= key_data;
    length <= key_len;
  end

  assign accepted = valid_in && ready_seen;

  // Flag each accepted key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_key <= 1'b0;
    end else begin
      ev_key <= accepted;
    end
  end

endmodule
