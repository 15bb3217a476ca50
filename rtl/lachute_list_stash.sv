// Candidate stash

module lachute_list_stash
  import lachute_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     scan_en,
  input  logic [LEVELS-1:0][STASH_ENTRIES-1:0]                     write_enable,
  input  logic [LIST_WORD_BITS-1:0]                                write_word,
  output logic [LEVELS-1:0][STASH_ENTRIES-1:0][LIST_WORD_BITS-1:0] entry_word
);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = 16 * (level + 1);

    for (genvar index = 0; index < STASH_ENTRIES; index++) begin : g_entry
      logic             gated_clk;
      logic [WIDTH-1:0] prefix;
      logic [63:0]      status;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[level][index]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // A stash entry keeps only the prefix bits of its level. The entries
      // have no reset, the list clear writes them.
      always_ff @(posedge gated_clk) begin
        prefix <= write_word[LIST_WORD_BITS-1 -: WIDTH];
        status <= write_word[63:0];
      end

      assign entry_word[level][index] = {64'(prefix) << (64 - WIDTH), status};
    end
  end

endmodule
