// lachute shared definitions

package lachute_pkg;

  // sketch size
  localparam int SKETCH_ROWS = 4;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDRESS_BITS = 7;
  localparam int COUNT_BITS = 31;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = {COUNT_BITS{1'b1}};

  // key and record fields
  localparam int KEY_BITS = 64;
  localparam int LENGTH_BITS = 14;
  localparam int UNITS_BITS = 9;
  localparam int LEVELS = 4;
  localparam int RECORD_BITS = 99;

  // slice commands
  typedef enum logic [1:0] {
    OP_UPDATE = 2'd0,
    OP_QUERY  = 2'd1,
    OP_SWEEP  = 2'd2,
    OP_CLEAR  = 2'd3
  } slice_op_t;

  // expansion tables and candidate list
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_ADDRESS_BITS = 8;
  localparam int LIST_WORDS = 256;
  localparam int LIST_ADDRESS_BITS = 8;
  localparam int LIST_SET_BITS = 6;
  localparam int LIST_WORD_BITS = 128;
  localparam int STASH_ENTRIES = 4;

  // ring frame {op, node, address, data}
  localparam int RING_BITS = 48;
  localparam int RING_ADDRESS_BITS = 10;
  localparam int RING_DATA_BITS = 32;
  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;

  // register map, word addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_EPOCH_LENGTH = 10'h004;
  localparam logic [9:0] REG_SPLIT_THRESHOLD = 10'h005;
  localparam logic [9:0] REG_REPORT_THRESHOLD = 10'h006;
  localparam logic [9:0] REG_SNAPSHOT = 10'h008;
  localparam logic [9:0] REG_COUNTER_BASE = 10'h010;
  localparam int COUNTERS = 9;

  // counter order from REG_COUNTER_BASE
  localparam int CNT_KEYS = 0;
  localparam int CNT_SPLITS = 1;
  localparam int CNT_SPLITS_DROPPED = 2;
  localparam int CNT_LIST_LOSSES = 3;
  localparam int CNT_REPORTS = 4;
  localparam int CNT_SATURATED = 5;
  localparam int CNT_REQUESTS_DROPPED = 6;
  localparam int CNT_REPORTS_DROPPED = 7;
  localparam int CNT_EPOCHS = 8;

  localparam logic [31:0] ID_VALUE = 32'h4c48_4801;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd1_060_000;
  localparam logic [30:0] SPLIT_THRESHOLD_RESET = 31'd9_765;
  localparam logic [30:0] REPORT_THRESHOLD_RESET = 31'd39_062;

  // scan ports: 4 chains per slice, then top chains, then the ring chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 96;
  localparam int RING_SCAN_CHAINS = 2;

endpackage
