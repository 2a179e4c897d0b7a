package isb_pkg;

  // sizing
  localparam int LEAVES = 8;
  localparam int LEAF_W = $clog2(LEAVES);
  localparam int SLICES = 4;
  localparam int LOCAL_TILES = 16;
  localparam int CHUNK_RECORDS = 128;
  localparam int RUN_LENGTH = 16;
  localparam int RUNS = CHUNK_RECORDS / RUN_LENGTH;
  localparam int HALF_ENTRIES = 1024;

  // a record covering every local tile of a slice adds at most this many
  // word-aligned entries to that slice
  localparam int RECORD_MAX_GROWTH = 2 * LOCAL_TILES;
  localparam int CHUNK_CLOSE_LEVEL = HALF_ENTRIES - RECORD_MAX_GROWTH;

  // record and entry
  typedef struct packed {
    logic [3:0]  reserved;
    logic [2:0]  y1;
    logic [2:0]  y0;
    logic [2:0]  x1;
    logic [2:0]  x0;
    logic [15:0] key;
    logic [15:0] id;
  } record_t;

  typedef struct packed {
    logic [15:0] key;
    logic [15:0] id;
  } entry_t;

  // fill stream
  localparam int FILL_W = 50;
  localparam int FILL_DEPTH = 8;

  typedef enum logic [1:0] {
    FILL_ENTRY  = 2'b00,
    FILL_CURSOR = 2'b01,
    FILL_CLOSE  = 2'b10
  } fill_tag_t;

  typedef struct packed {
    fill_tag_t   tag;
    logic [15:0] mask;
    entry_t      entry;
  } fill_entry_t;

  typedef struct packed {
    fill_tag_t   tag;
    logic [21:0] unused;
    logic [7:0]  count;
    logic [9:0]  base;
    logic [3:0]  leaf;
    logic [3:0]  tile;
  } fill_cursor_t;

  typedef struct packed {
    fill_tag_t   tag;
    logic [41:0] unused;
    logic        half;
    logic [4:0]  leaves;
  } fill_close_t;

  // cursor table word
  typedef struct packed {
    logic [15:0] first_key;
    logic [7:0]  count;
    logic [9:0]  base;
  } cursor_t;

endpackage
