// Torrent-SCHED parameters

package tsched_pkg;

  // Sorter sizes
  localparam int ENTRIES_PER_BANK = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = BANKS * ENTRIES_PER_BANK;
  localparam int DSORT_ENTRIES = 24;

  // Timestamps
  localparam int TIME_BITS = 20;
  localparam int FRACTION_BITS = 18;
  localparam int STATE_BITS = TIME_BITS + FRACTION_BITS;
  localparam int LATE_MARGIN = 2 ** 17;
  localparam int WINDOW_LIMIT = 2 ** 18;
  localparam int LATE_ORDER_BITS = 9;

  // Request fields
  localparam int FLOW_BITS = 11;
  localparam int PORT_FLOW_BITS = 9;
  localparam int LENGTH_BITS = 14;
  localparam int RATE_BITS = 28;
  localparam int CLASS_BITS = 4;
  localparam int BOUND_BITS = 18;
  localparam int CLASSES = 16;

  // Flow state
  localparam int STATE_RAMS = 4;
  localparam int STATE_WORDS = 128;
  localparam int STATE_WORD_BITS = 64;
  localparam int PORT_FLOWS = STATE_RAMS * STATE_WORDS;
  localparam int VALID_COUNT_BITS = 3;

  // Top level
  localparam int QUEUE_ENTRIES = 8;
  localparam int CHANNELS = 4;
  localparam int PORTS = 4;

  // Scan
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 31;

endpackage
