package dte_pkg;

  // line and tile geometry
  localparam int LINE_ADDR_BITS = 23;
  localparam int TILE_BITS = 22;
  localparam int WORD_BITS = 64;
  localparam int CHECK_BITS = 8;
  localparam int BEAT_BITS = 72;
  localparam int LANE_BITS = 18;
  localparam int LANES = 4;
  localparam int WORDS_PER_LINE = 8;
  localparam int CHANNELS = 4;

  // transpose buffer
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int SLOTS = 16;

  // range-lock table
  localparam int TABLE_ENTRIES = 16;

  // command and address bus
  localparam int CA_BITS = 25;
  typedef enum logic [1:0] {
    CA_NOP   = 2'd0,
    CA_READ  = 2'd1,
    CA_WRITE = 2'd2
  } ca_command_t;

  // host flit fields
  typedef enum logic [3:0] {
    OP_READ       = 4'd0,
    OP_WRITE      = 4'd1,
    OP_ENTER      = 4'd2,
    OP_FLUSH_DONE = 4'd3,
    OP_EXIT       = 4'd4
  } host_op_t;

  typedef enum logic [3:0] {
    STATUS_OK      = 4'd0,
    STATUS_LOCKED  = 4'd1,
    STATUS_INVALID = 4'd2,
    STATUS_OVERLAP = 4'd3,
    STATUS_FULL    = 4'd4
  } host_status_t;

  // word status in a read trailer
  typedef enum logic [1:0] {
    WORD_CLEAN         = 2'd0,
    WORD_CORRECTED     = 2'd1,
    WORD_UNCORRECTABLE = 2'd2
  } word_status_t;

  // lock-table entry states
  typedef enum logic [2:0] {
    ENTRY_FREE       = 3'd0,
    ENTRY_PENDING    = 3'd1,
    ENTRY_DRAINING   = 3'd2,
    ENTRY_CONVERTING = 3'd3,
    ENTRY_VERTICAL   = 3'd4,
    ENTRY_RESTORING  = 3'd5
  } entry_state_t;

  // check bits that always decode as uncorrectable
  localparam logic [7:0] POISON_MASK = 8'h03;

  // core reset: cycles between the synchronized assertion and the traffic clear
  localparam int QUIESCE_CYCLES = 12;

endpackage
