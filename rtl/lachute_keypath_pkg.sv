// Key path definitions

package lachute_keypath_pkg;

  import lachute_pkg::*;

  // expansion tables: levels /16, /32 and /48, two ways each
  localparam int TABLE_LEVELS = 3;
  localparam int TABLE_WAYS = 2;
  localparam int TABLE_MACROS = TABLE_LEVELS * TABLE_WAYS;
  localparam int TAG_BITS = 48;

  // way state after a lookup
  localparam logic [1:0] WAY_EMPTY = 2'd0;
  localparam logic [1:0] WAY_STALE = 2'd1;
  localparam logic [1:0] WAY_OTHER = 2'd2;
  localparam logic [1:0] WAY_OWN = 2'd3;

  // key pipeline edges
  localparam int EDGE_FANOUT = 3;
  localparam int EDGE_ESTIMATE = 10;

  // The last key's split write lands in the 13th cycle after key_ready falls,
  // so merge_start and the table sweep wait that long.
  localparam int DRAIN_CYCLES = 13;
  localparam int RESET_WAIT_CYCLES = 3;
  localparam logic [31:0] EPOCH_LENGTH_MIN = 32'd4096;

  // prefix of a key at a level, zero below it
  function automatic logic [KEY_BITS-1:0] level_prefix(input logic [KEY_BITS-1:0] key, input int unsigned level);
    logic [KEY_BITS-1:0] mask;
    mask = {KEY_BITS{1'b1}} << (KEY_BITS - 16 * (level + 1));
    return key & mask;
  endfunction

  // top 48 bits of a table level's prefix, zero below the level
  function automatic logic [TAG_BITS-1:0] level_tag(input logic [TAG_BITS-1:0] upper, input logic [1:0] level);
    logic [TAG_BITS-1:0] tag;
    tag = upper;
    if (level == 2'd0) begin
      tag[31:0] = '0;
    end
    if (level == 2'd1) begin
      tag[15:0] = '0;
    end
    return tag;
  endfunction

  // upper key bits equal to a stored tag at the tag's level
  function automatic logic tag_match(input logic [TAG_BITS-1:0] upper, input logic [TAG_BITS-1:0] tag,
                                     input logic [1:0] level);
    logic high;
    logic middle;
    logic low;
    high = upper[47:32] == tag[47:32];
    middle = upper[31:16] == tag[31:16];
    low = upper[15:0] == tag[15:0];
    return high && (middle || level == 2'd0) && (low || level != 2'd2);
  endfunction

endpackage
