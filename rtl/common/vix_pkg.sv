// Intersection unit package

package vix_pkg;

  // Lane sizing
  localparam int MERGE_WIDTH = 8;

  // Index and load beat
  localparam int INDEX_WIDTH = 32;
  localparam int LOAD_ELEMENTS = 4;
  localparam int LOAD_WIDTH = LOAD_ELEMENTS * INDEX_WIDTH;

  // Records and store beat
  localparam int RECORD_WIDTH = 2 * INDEX_WIDTH;
  localparam int STORE_RECORDS = 4;
  localparam int STORE_WIDTH = STORE_RECORDS * RECORD_WIDTH;
  localparam int STORE_MASK_WIDTH = STORE_WIDTH / 16;
  localparam int HALFWORDS_PER_RECORD = RECORD_WIDTH / 16;

  // Segment bus
  localparam int SEG_FIELD_WIDTH = 3;
  localparam int SEG_DATA_WIDTH = 32;
  localparam logic [SEG_FIELD_WIDTH-1:0] SEG_A_BEGIN = 3'd0;
  localparam logic [SEG_FIELD_WIDTH-1:0] SEG_A_END = 3'd1;
  localparam logic [SEG_FIELD_WIDTH-1:0] SEG_B_BEGIN = 3'd2;
  localparam logic [SEG_FIELD_WIDTH-1:0] SEG_B_END = 3'd3;
  localparam logic [SEG_FIELD_WIDTH-1:0] SEG_START = 3'd4;

  // Scan chains per tile
  localparam int TILE_SCAN_CHAINS = 8;

endpackage
