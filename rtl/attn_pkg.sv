// Shared sizes and constants of the attention score engine
package attn_pkg;

  // multiply lanes of a score tile
  localparam int LANES = 32;

  // data sizes
  localparam int TILES = 8;
  localparam int HEAD_ELEMENTS = 64;
  localparam int CHUNK_ELEMENTS = 32;
  localparam int ELEMENT_BITS = 8;
  localparam int CHUNK_BITS = CHUNK_ELEMENTS * ELEMENT_BITS;
  localparam int KEY_BLOCK_KEYS = 128;
  localparam int QUERY_BLOCK_ROWS = 8;
  localparam int ROW_WORDS = 9;

  // passes of a chunk through the lanes, and cycles of one key on the broadcast
  localparam int LANE_PASSES = CHUNK_ELEMENTS / LANES;
  localparam int KEY_CYCLES = 2 * LANE_PASSES;

  // Tile latency from chunk 0 at the tile input register to its P beat. The last pass of
  // chunk 1 starts KEY_CYCLES - 1 cycles after chunk 0 is captured, and its P beat leaves
  // 15 cycles after that.
  localparam int TILE_LATENCY = KEY_CYCLES + 14;

  // register ring
  localparam logic [31:0] ENGINE_ID = 32'h41544E01;
  localparam logic [31:0] SCORE_SCALE_RESET = 32'h3E38AA3B;

  // special values
  localparam logic [15:0] BF16_ZERO = 16'h0000;
  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [31:0] FP32_NAN = 32'h7FC00000;
  localparam logic [31:0] FP32_MINUS_INFINITY = 32'hFF800000;

endpackage
