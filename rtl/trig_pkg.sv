package trig_pkg;

  // window sizing
  localparam int TILE_ENTRIES = 18;
  localparam int NUM_TILES = 4;
  localparam int WINDOW_DEPTH = NUM_TILES * TILE_ENTRIES;
  localparam int ENTRY_INDEX_WIDTH = $clog2(TILE_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(TILE_ENTRIES + 1);

  // hit and record fields
  localparam int HIT_WIDTH = 64;
  localparam int TIME_WIDTH = 48;
  localparam int STRING_WIDTH = 5;
  localparam int FLOOR_WIDTH = 5;
  localparam int MULT_WIDTH = 6;
  localparam int KEY_WIDTH = TIME_WIDTH + STRING_WIDTH + FLOOR_WIDTH;
  localparam int NUM_STRINGS = 32;

  // configuration fields
  localparam int MAJORITY_WIDTH = 5;
  localparam int VELOCITY_WIDTH = 10;
  localparam int GAP_WIDTH = 16;
  localparam int WINDOW_WIDTH = 20;
  localparam int FLOOR_DELAY_WIDTH = 15;
  localparam int THRESHOLD_WIDTH = 17;
  localparam int DISTANCE_WIDTH = 8;
  localparam int ROW_WIDTH = NUM_STRINGS * DISTANCE_WIDTH;
  localparam int WAIT_LIMIT_WIDTH = 8;

  // compare split
  localparam int DIFF_LOW_WIDTH = 21;

  // input streams and merge
  // A hit accepted at clock edge c can be issued at edge c + FEED_LATENCY at the earliest.
  localparam int NUM_STREAMS = 4;
  localparam int FEED_LATENCY = 4;
  localparam int FIFO_ADDRESS_WIDTH = 8;
  localparam int FIFO_DEPTH = 1 << FIFO_ADDRESS_WIDTH;
  localparam int HEAD_ENTRIES = 3;

  // distance table
  localparam int TABLE_MACROS = 4;
  localparam int TABLE_WORD_WIDTH = ROW_WIDTH / TABLE_MACROS;
  localparam int TABLE_HALF_WIDTH = TABLE_WORD_WIDTH / 2;
  localparam int TABLE_ADDRESS_WIDTH = 1 + STRING_WIDTH;
  localparam int PAGE_ADDRESS_WIDTH = TABLE_ADDRESS_WIDTH + 3;

  // pipeline stages counted from the merge output register
  localparam int ROW_STAGE = 2;
  localparam int DECISION_STAGE = 9;
  localparam int QUEUE_DEPTH = 24;

  // register crossings
  localparam int COMMAND_WIDTH = 108;
  localparam int COPY_WIDTH = 64;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 24;

endpackage
