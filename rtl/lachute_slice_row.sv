// Sketch row

module lachute_slice_row
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [KEY_BITS-1:0]          prefix,
  input  logic                         issue_lookup,
  input  logic                         sequencer_active,
  input  logic                         sequencer_read,
  input  logic [BANK_ADDRESS_BITS-1:0] sequencer_word,
  input  logic                         read_update,
  input  logic                         read_lookup,
  input  logic                         read_sweep,
  input  logic                         read_clear,
  input  logic [UNITS_BITS-1:0]        read_units,
  input  logic                         read_epoch,
  output logic [COUNT_BITS-1:0]        row_count
);

  localparam int ENTRY_BITS = COUNT_BITS + 1;
  localparam int HIGH_BITS = COUNT_BITS - UNITS_BITS;

  logic [ROW_HASH_BITS-1:0]     hash;
  logic [BANK_ADDRESS_BITS-1:0] request_word;
  logic [1:0]                   read_enable;
  logic [1:0][63:0]             read_data;

  logic [BANK_ADDRESS_BITS-1:0] read_word;
  logic                         read_bank;
  logic                         read_entry;
  logic [1:0]                   read_slot;

  logic [COUNT_BITS-1:0]        result_count;
  logic                         result_epoch;
  logic [BANK_ADDRESS_BITS-1:0] result_word;
  logic [3:0]                   result_write;

  logic [COUNT_BITS-1:0]        written_count;
  logic                         written_epoch;
  logic [BANK_ADDRESS_BITS-1:0] written_word;
  logic [3:0]                   written_write;

  logic [ENTRY_BITS-1:0]        stored_entry;
  logic                         result_hit;
  logic                         written_hit;
  logic                         result_current;
  logic                         written_current;
  logic                         stored_current;
  logic [COUNT_BITS-1:0]        result_sum;
  logic [COUNT_BITS-1:0]        written_sum;
  logic [COUNT_BITS-1:0]        stored_sum;
  logic [COUNT_BITS-1:0]        empty_sum;
  logic                         use_result;
  logic                         use_written;
  logic                         use_stored;
  logic                         use_empty;
  logic [COUNT_BITS-1:0]        sum;
  logic [3:0]                   stale;
  logic [3:0]                   write_next;

  logic [1:0]                   write_enable;
  logic [1:0][63:0]             write_mask;

  // Add units to a count with saturation
  // The carries are written as parallel prefixes because the read data leaves no time for a
  // ripple carry. The low bits take the full add and the high bits only an increment.
  function automatic logic [COUNT_BITS-1:0] add_units(input logic [COUNT_BITS-1:0] count,
                                                      input logic [UNITS_BITS-1:0] units);
    logic [UNITS_BITS-1:0] propagate;
    logic [UNITS_BITS-1:0] group_generate;
    logic [UNITS_BITS-1:0] group_propagate;
    logic [UNITS_BITS-1:0] low;
    logic [HIGH_BITS-1:0]  high;
    logic [HIGH_BITS-1:0]  ones_below;
    logic                  carry;
    logic [COUNT_BITS-1:0] total;

    propagate = count[UNITS_BITS-1:0] ^ units;
    group_generate = count[UNITS_BITS-1:0] & units;
    group_propagate = propagate;
    for (int span = 1; span < UNITS_BITS; span = span * 2) begin
      for (int bit_index = UNITS_BITS - 1; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index-span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index-span];
      end
    end
    low = propagate ^ {group_generate[UNITS_BITS-2:0], 1'b0};
    carry = group_generate[UNITS_BITS-1];

    high = count[COUNT_BITS-1:UNITS_BITS];
    ones_below = {high[HIGH_BITS-2:0], 1'b1};
    for (int span = 1; span < HIGH_BITS; span = span * 2) begin
      for (int bit_index = HIGH_BITS - 1; bit_index >= span; bit_index--) begin
        ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index-span];
      end
    end

    if (carry & ones_below[HIGH_BITS-1] & high[HIGH_BITS-1]) begin
      total = COUNT_MAX;
    end else if (carry) begin
      total = {high ^ ones_below, low};
    end else begin
      total = {high, low};
    end
    return total;
  endfunction

  // Hash the prefix
  assign hash = row_hash(ROW, prefix);

  // Drive the read port
  assign request_word = sequencer_active ? sequencer_word : hash[7:1];
  assign read_enable[0] = (issue_lookup & !hash[8]) | sequencer_read;
  assign read_enable[1] = (issue_lookup & hash[8]) | sequencer_read;

  // Register the read address
  always_ff @(posedge clk) begin
    read_word <= request_word;
    read_bank <= hash[8];
    read_entry <= hash[0];
  end

  assign read_slot = {read_bank, read_entry};

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    assign write_enable[bank] = |result_write[2*bank +: 2];
    assign write_mask[bank] = {{ENTRY_BITS{result_write[2*bank+1]}}, {ENTRY_BITS{result_write[2*bank]}}};

    sketch_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (request_word),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (result_word),
      .write_data    ({2{result_epoch, result_count}}),
      .write_mask    (write_mask[bank])
    );
  end

  // Select the entry
  assign stored_entry = read_bank
                      ? (read_entry ? read_data[1][2*ENTRY_BITS-1:ENTRY_BITS] : read_data[1][ENTRY_BITS-1:0])
                      : (read_entry ? read_data[0][2*ENTRY_BITS-1:ENTRY_BITS] : read_data[0][ENTRY_BITS-1:0]);

  // Match the writes in flight
  // Both compares use registered addresses only, so they settle while the bank is still reading.
  // The written stage covers the write that lands on the same edge as this read, which the bank
  // answers with the old word.
  assign result_hit = result_write[read_slot] & (result_word == read_word);
  assign written_hit = written_write[read_slot] & (written_word == read_word);

  // Add the units to every candidate
  // Each source of the old count has its own adder, so the read data passes only one adder and
  // the final select. The address and epoch compares run beside the adders.
  assign result_sum = add_units(result_count, read_units);
  assign written_sum = add_units(written_count, read_units);
  assign stored_sum = add_units(stored_entry[COUNT_BITS-1:0], read_units);
  assign empty_sum = {{HIGH_BITS{1'b0}}, read_units};

  // Select the new count
  // An old entry of another epoch counts as zero. Sweeps and clears select nothing, so they
  // write zero counts.
  assign result_current = result_epoch == read_epoch;
  assign written_current = written_epoch == read_epoch;
  assign stored_current = stored_entry[COUNT_BITS] == read_epoch;
  assign use_result = read_lookup & result_hit & result_current;
  assign use_written = read_lookup & !result_hit & written_hit & written_current;
  assign use_stored = read_lookup & !result_hit & !written_hit & stored_current;
  assign use_empty = read_lookup & !use_result & !use_written & !use_stored;
  assign sum = ({COUNT_BITS{use_result}} & result_sum)
             | ({COUNT_BITS{use_written}} & written_sum)
             | ({COUNT_BITS{use_stored}} & stored_sum)
             | ({COUNT_BITS{use_empty}} & empty_sum);

  // Find the stale entries of both banks
  assign stale[0] = read_data[0][COUNT_BITS] != read_epoch;
  assign stale[1] = read_data[0][ENTRY_BITS+COUNT_BITS] != read_epoch;
  assign stale[2] = read_data[1][COUNT_BITS] != read_epoch;
  assign stale[3] = read_data[1][ENTRY_BITS+COUNT_BITS] != read_epoch;

  // Pick the entries to write
  always_comb begin
    write_next = '0;
    if (read_update) begin
      write_next[read_slot] = 1'b1;
    end
    if (read_sweep) begin
      write_next = stale;
    end
    if (read_clear) begin
      write_next = '1;
    end
  end

  // Register the result and the written copy
  always_ff @(posedge clk) begin
    result_count <= sum;
    result_epoch <= read_epoch;
    result_word <= read_word;
    written_count <= result_count;
    written_epoch <= result_epoch;
    written_word <= result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= '0;
      written_write <= '0;
    end else begin
      result_write <= write_next;
      written_write <= result_write;
    end
  end

  assign row_count = written_count;

endmodule
