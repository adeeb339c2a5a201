// RFC block formats and sizes
package rfc_pkg;

  // samples and rows
  localparam int SAMPLE_BITS = 10;
  localparam int ROW_SAMPLES = 16;
  localparam int ROW_BITS = SAMPLE_BITS * ROW_SAMPLES;
  localparam int PAIR_BITS = 2 * ROW_BITS;
  localparam int PREDICT_FIRST = 512;

  // packed rows: four width codes, then four groups of four residuals
  localparam int GROUP_SAMPLES = 4;
  localparam int WIDTH_CODE_BITS = 4;
  localparam int ROW_HEADER_BITS = 16;
  localparam int PACKED_ROW_MAX = 176;
  localparam int SUBTILE_ROWS = 8;
  localparam int SUBTILE_RAW_BITS = SUBTILE_ROWS * ROW_BITS;
  localparam int LENGTH_BITS = 11;

  // memory map
  localparam int ADDR_BITS = 40;
  localparam int DATA_BITS = 256;
  localparam int STRB_BITS = DATA_BITS / 8;
  localparam int BEAT_BYTES = DATA_BITS / 8;
  localparam int SLOT_BYTES = 320;
  localparam int SLOT_BEATS = SLOT_BYTES / BEAT_BYTES;
  localparam int SUBTILE_BEATS_MAX = 5;
  localparam int HEADER_ENTRY_BYTES = 8;
  localparam int BASE_BITS = ADDR_BITS - 12;
  localparam int PICTURES = 4;
  localparam int PICTURE_BITS = 2;
  localparam int TILE_COORD_BITS = 8;

  // one field header: packed length in bits, raw flag
  localparam int FIELD_HEADER_BITS = 17;
  localparam int HEADER_WORD_BITS = 2 * FIELD_HEADER_BITS;

  // tile cache
  localparam int CACHE_SETS = 16;
  localparam int CACHE_WAYS = 4;
  localparam int SLOT_INDEX_BITS = 6;
  localparam int BANKS = 4;
  localparam int SLICES = 5;
  localparam int SLICE_BITS = ROW_BITS / SLICES;
  localparam int BANK_ADDR_BITS = 8;
  localparam int TAG_BITS = PICTURE_BITS + 6 + 6;
  localparam int REQUEST_QUEUE_DEPTH = 8;
  localparam int RESPONSE_FIFO_DEPTH = 6;

  // header cache
  localparam int HEADER_GROUPS = 128;
  localparam int HEADER_GROUP_TAG_BITS = PICTURE_BITS + 5 + 2;

  // write path tracking
  localparam int WRITE_TABLE_DEPTH = 16;

  // register ring
  localparam int RING_BITS = 8;
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;

  typedef struct packed {
    logic [PICTURE_BITS-1:0] picture;
    logic [TILE_COORD_BITS-1:0] tile_y;
    logic [TILE_COORD_BITS-1:0] tile_x;
  } tile_t;

  typedef struct packed {
    logic [4:0] reserved;
    logic raw;
    logic [LENGTH_BITS-1:0] length;
  } field_header_t;

endpackage
