// Register ring node

module lachute_ring_node
  import lachute_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [3:0]                   ring_node_id,
  input  logic [RING_BITS-1:0]         ring_in,
  output logic [RING_BITS-1:0]         ring_out,
  output logic                         ring_ready,

  // register file access
  output logic                         reg_write,
  output logic [RING_ADDRESS_BITS-1:0] reg_address,
  output logic [RING_DATA_BITS-1:0]    reg_write_data,
  input  logic [RING_DATA_BITS-1:0]    reg_read_data
);

  logic [RING_BITS-1:0]         frame;
  logic [1:0]                   frame_op;
  logic [3:0]                   frame_node;
  logic                         frame_taken;
  logic [RING_BITS-1:0]         frame_next;

  // Register the incoming frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else begin
      frame <= ring_in;
    end
  end

  assign frame_op = frame[47:46];
  assign frame_node = frame[45:42];
  assign reg_address = frame[41:32];
  assign reg_write_data = frame[31:0];

  // Take writes and reads addressed to this node
  assign frame_taken = ((frame_op == RING_WRITE) | (frame_op == RING_READ)) & (frame_node == ring_node_id);
  assign reg_write = frame_taken & (frame_op == RING_WRITE);

  always_comb begin
    if (!frame_taken) begin
      frame_next = frame;
    end else if (frame_op == RING_WRITE) begin
      frame_next = '0;
    end else begin
      frame_next = {RING_RESPONSE, frame_node, reg_address, reg_read_data};
    end
  end

  // Register the outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
      ring_ready <= 1'b0;
    end else begin
      ring_out <= frame_next;
      ring_ready <= 1'b1;
    end
  end

endmodule
