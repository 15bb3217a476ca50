// Expansion lookup

module lachute_lookup
  import lachute_pkg::*;
  import lachute_hash_pkg::*;
  import lachute_keypath_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    epoch_bit,

  // accepted key, edge 0
  input  logic                                    key0_valid,
  input  logic [KEY_BITS-1:0]                     key0,
  input  logic [LENGTH_BITS-1:0]                  length0,

  // split write, decided at edge 11
  input  logic                                    write_valid,
  input  logic [1:0]                              write_level,
  input  logic                                    write_way,
  input  logic [TABLE_ADDRESS_BITS-1:0]           write_address,
  input  logic [TAG_BITS-1:0]                     write_tag,

  // table clear and sweep
  input  logic                                    table_clear,
  input  logic                                    table_sweep,
  output logic                                    table_busy,

  // lookup result, edge 2
  output logic [TAG_BITS-1:0]                     key1_upper,
  output logic                                    key2_valid,
  output logic [KEY_BITS-1:0]                     key2,
  output logic [UNITS_BITS-1:0]                   units2,
  output logic [LEVELS-1:0]                       enable2,
  output logic [TABLE_MACROS-1:0][1:0]            way_state2,
  output logic [TABLE_MACROS-1:0]                 way_match2
);

  localparam logic [1:0] TABLE_IDLE = 2'd0;
  localparam logic [1:0] TABLE_CLEAR = 2'd1;
  localparam logic [1:0] TABLE_READ = 2'd2;
  localparam logic [1:0] TABLE_WRITE = 2'd3;

  logic                          key1_valid;
  logic [KEY_BITS-1:0]           key1;
  logic [UNITS_BITS-1:0]         units1;

  logic                          pending_valid;
  logic [1:0]                    pending_level;
  logic                          pending_way;
  logic [TABLE_ADDRESS_BITS-1:0] pending_address;
  logic [TAG_BITS-1:0]           pending_tag;

  logic [1:0]                    table_state;
  logic [TABLE_ADDRESS_BITS-1:0] table_address;

  logic [TABLE_MACROS-1:0]                         ram_enable;
  logic [TABLE_MACROS-1:0]                         ram_write;
  logic [TABLE_MACROS-1:0][TABLE_ADDRESS_BITS-1:0] ram_address;
  logic [TABLE_MACROS-1:0][63:0]                   ram_write_data;

  logic [TABLE_MACROS-1:0] entry_valid;
  logic [TABLE_MACROS-1:0] entry_epoch;
  logic [TABLE_MACROS-1:0] entry_match;

  // Round the length up to 64-byte units, at least one
  logic [UNITS_BITS-1:0] units0;

  always_comb begin
    units0 = {1'b0, length0[13:6]} + {8'd0, |length0[5:0]};
    if (units0 == '0) begin
      units0 = 9'd1;
    end
  end

  assign key1_upper = key1[KEY_BITS-1-:TAG_BITS];

  // Register stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key1_valid <= 1'b0;
    end else begin
      key1_valid <= key0_valid;
    end
  end

  always_ff @(posedge clk) begin
    key1 <= key0;
    units1 <= units0;
  end

  // Hold the split write for one cycle. It goes into the lookup slot freed by the stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_level <= write_level;
      pending_way <= write_way;
      pending_address <= write_address;
      pending_tag <= write_tag;
    end
  end

  // Clear or sweep the tables. The sweep reads each word, then writes it empty where its entry is stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_address <= '0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          table_address <= '0;
          if (table_clear) begin
            table_state <= TABLE_CLEAR;
          end else if (table_sweep) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_CLEAR: begin
          table_address <= table_address + 8'd1;
          if (table_address == 8'hff) begin
            table_state <= TABLE_IDLE;
          end
        end
        TABLE_READ: begin
          table_state <= TABLE_WRITE;
        end
        default: begin
          table_address <= table_address + 8'd1;
          if (table_address == 8'hff) begin
            table_state <= TABLE_IDLE;
          end else begin
            table_state <= TABLE_READ;
          end
        end
      endcase
    end
  end

  assign table_busy = table_state != TABLE_IDLE;

  // Check that no split write meets a clear or a sweep
  // The check waits for the first reset, because from a random start the
  // reset synchroniser can read as released before the reset port has acted.
  // The flag starts at zero and exists only in simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pending_valid && table_busy));
    end
  end
`endif

  // Select the port of each table macro
  for (genvar level = 0; level < TABLE_LEVELS; level++) begin : g_level
    localparam int WIDTH = level == 0 ? 32 : 64;
    localparam int TAG_WIDTH = 16 * (level + 1);

    for (genvar way = 0; way < TABLE_WAYS; way++) begin : g_way
      localparam int MACRO = 2 * level + way;

      logic [WIDTH-1:0] read_word;
      logic [WIDTH-1:0] write_word;
      logic             split_slot;
      logic             stale;

      assign split_slot = pending_valid && pending_level == 2'(level) && pending_way == 1'(way);
      assign stale = entry_valid[MACRO] && entry_epoch[MACRO] != epoch_bit;

      always_comb begin
        write_word = '0;
        write_word[WIDTH-1] = 1'b1;
        write_word[WIDTH-2] = epoch_bit;
        write_word[TAG_WIDTH-1:0] = pending_tag[TAG_BITS-1:TAG_BITS-TAG_WIDTH];
      end

      always_comb begin
        ram_enable[MACRO] = key0_valid;
        ram_write[MACRO] = 1'b0;
        ram_address[MACRO] = table_hash(MACRO, level_prefix(key0, level));
        ram_write_data[MACRO] = '0;
        case (table_state)
          TABLE_CLEAR: begin
            ram_enable[MACRO] = 1'b1;
            ram_write[MACRO] = 1'b1;
            ram_address[MACRO] = table_address;
          end
          TABLE_READ: begin
            ram_enable[MACRO] = 1'b1;
            ram_address[MACRO] = table_address;
          end
          TABLE_WRITE: begin
            ram_enable[MACRO] = stale;
            ram_write[MACRO] = 1'b1;
            ram_address[MACRO] = table_address;
          end
          default: begin
            if (split_slot) begin
              ram_enable[MACRO] = 1'b1;
              ram_write[MACRO] = 1'b1;
              ram_address[MACRO] = pending_address;
              ram_write_data[MACRO] = 64'(write_word);
            end
          end
        endcase
      end

      if (level == 0) begin : g_narrow
        table_ram_256x32 u_ram (
          .clk        (clk),
          .enable     (ram_enable[MACRO]),
          .write      (ram_write[MACRO]),
          .address    (ram_address[MACRO]),
          .write_data (ram_write_data[MACRO][WIDTH-1:0]),
          .read_data  (read_word)
        );
      end else begin : g_wide
        table_ram_256x64 u_ram (
          .clk        (clk),
          .enable     (ram_enable[MACRO]),
          .write      (ram_write[MACRO]),
          .address    (ram_address[MACRO]),
          .write_data (ram_write_data[MACRO][WIDTH-1:0]),
          .read_data  (read_word)
        );
      end

      assign entry_valid[MACRO] = read_word[WIDTH-1];
      assign entry_epoch[MACRO] = read_word[WIDTH-2];
      assign entry_match[MACRO] = read_word[TAG_WIDTH-1:0] == key1[KEY_BITS-1:KEY_BITS-TAG_WIDTH];
    end
  end

  // Register level enables and way states at edge 2
  logic [TABLE_LEVELS-1:0] level_hit;
  logic [LEVELS-1:0]       enable1;
  logic [TABLE_MACROS-1:0][1:0] way_state1;
  logic [TABLE_MACROS-1:0]      way_match1;

  always_comb begin
    for (int level = 0; level < TABLE_LEVELS; level++) begin
      level_hit[level] = 1'b0;
      for (int way = 0; way < TABLE_WAYS; way++) begin
        if (!entry_valid[2 * level + way]) begin
          way_state1[2 * level + way] = WAY_EMPTY;
        end else if (entry_epoch[2 * level + way] != epoch_bit) begin
          way_state1[2 * level + way] = WAY_STALE;
        end else if (!entry_match[2 * level + way]) begin
          way_state1[2 * level + way] = WAY_OTHER;
        end else begin
          way_state1[2 * level + way] = WAY_OWN;
        end
        way_match1[2 * level + way] = entry_valid[2 * level + way] && entry_match[2 * level + way];
        if (way_match1[2 * level + way]) begin
          level_hit[level] = 1'b1;
        end
      end
    end
  end

  assign enable1[0] = 1'b1;
  assign enable1[1] = level_hit[0];
  assign enable1[2] = level_hit[0] && level_hit[1];
  assign enable1[3] = &level_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key2_valid <= 1'b0;
    end else begin
      key2_valid <= key1_valid;
    end
  end

  always_ff @(posedge clk) begin
    key2 <= key1;
    units2 <= units1;
    enable2 <= enable1;
    way_state2 <= way_state1;
    way_match2 <= way_match1;
  end

endmodule
