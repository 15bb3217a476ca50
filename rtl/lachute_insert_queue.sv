// Insert request queue

module lachute_insert_queue
  import lachute_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LEVELS-1:0]       push,
  input  logic [LEVELS-1:0][63:0] push_prefix,
  input  logic [LEVELS-1:0][30:0] push_estimate,
  output logic [LEVELS-1:0]       space,

  output logic                    head_valid,
  output logic [1:0]              head_level,
  output logic [63:0]             head_prefix,
  output logic [30:0]             head_estimate,
  input  logic                    pop,
  output logic                    empty
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);

  logic [LEVELS-1:0]       filled;
  logic [LEVELS-1:0][63:0] level_prefix;
  logic [LEVELS-1:0][30:0] level_estimate;
  logic [1:0]              start_level;
  logic [15:0]             random;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = 16 * (level + 1);

    logic [WIDTH-1:0]        entry_prefix [DEPTH];
    logic [30:0]             entry_estimate [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [OCCUPANCY_BITS-1:0]   count;
    logic                    level_pop;

    assign level_pop = pop && head_valid && head_level == 2'(level);

    // store at the tail
    always_ff @(posedge clk) begin
      if (push[level]) begin
        entry_prefix[write_pointer] <= push_prefix[level][63 -: WIDTH];
        entry_estimate[write_pointer] <= push_estimate[level];
      end
    end

    // move pointers and count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (push[level]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (level_pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + OCCUPANCY_BITS'(push[level]) - OCCUPANCY_BITS'(level_pop);
      end
    end

    assign filled[level] = count != '0;
    assign space[level] = count != OCCUPANCY_BITS'(DEPTH);
    assign level_prefix[level] = 64'(entry_prefix[read_pointer]) << (64 - WIDTH);
    assign level_estimate[level] = entry_estimate[read_pointer];
  end

  // Start the search for a waiting level at a pseudo-random offset. Strict
  // turns serve each level at a fixed period, and requests that repeat at a
  // multiple of it would then take the free entry every time and shut out
  // the prefixes in between.
  always_comb begin
    logic [1:0] candidate;
    head_valid = 1'b0;
    head_level = '0;
    for (int offset = 0; offset < LEVELS; offset++) begin
      candidate = start_level + 2'(offset);
      if (!head_valid && filled[candidate]) begin
        head_valid = 1'b1;
        head_level = candidate;
      end
    end
  end

  assign start_level = random[1:0];
  assign head_prefix = level_prefix[head_level];
  assign head_estimate = level_estimate[head_level];
  assign empty = filled == '0;

  // step a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1) at every pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      random <= 16'h1;
    end else if (pop && head_valid) begin
      random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
    end
  end

endmodule
