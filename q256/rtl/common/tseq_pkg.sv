// Sizes shared by the tile and the top
package tseq_pkg;

  // Sequencer states: 16 planned, 8 to 16 accepted
  localparam int NUM_STATES = 16;
  localparam int STATE_BITS = (NUM_STATES > 8) ? 4 : 3;

  // Samples and patterns
  localparam int NUM_CHANNELS = 32;
  localparam int NUM_PATTERNS = 8;
  localparam int NUM_CODES = 1 << NUM_PATTERNS;
  localparam int EVENT_BITS = 4;
  localparam int NUM_EVENTS = 1 << EVENT_BITS;

  // Tiles and groups
  localparam int TILE_SAMPLES = 4;
  localparam int NUM_TILES = 8;
  localparam int NUM_COLUMNS = NUM_TILES / 2;
  localparam int GROUP_SAMPLES = TILE_SAMPLES * NUM_TILES;
  localparam int TWOTILE_SAMPLES = 2 * TILE_SAMPLES;
  localparam int TILE_DATA_BITS = TILE_SAMPLES * NUM_CHANNELS;
  localparam int GROUP_DATA_BITS = GROUP_SAMPLES * NUM_CHANNELS;

  // Map entry: {index, hit, exit}, one per entry state, entry 0 lowest
  localparam int TILE_INDEX_BITS = 2;
  localparam int GROUP_INDEX_BITS = 5;
  localparam int TILE_ENTRY_BITS = STATE_BITS + 1 + TILE_INDEX_BITS;
  localparam int TILE_MAP_BITS = NUM_STATES * TILE_ENTRY_BITS;

  // Configuration broadcast, word address inside the tile region
  localparam int CFG_ADDR_BITS = 7;
  localparam int CFG_DATA_BITS = 32;
  localparam int CFG_CODE_BASE = 'h00;
  localparam int CFG_TRANSITION_BASE = 'h20;
  localparam int CFG_PATTERN_BASE = 'h40;
  localparam int CFG_TRIGGER_MASK = 'h58;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 2 * NUM_TILES + 1;

  // Record fields
  localparam int RECORD_BITS = 64;
  localparam int TIMESTAMP_BITS = 48;
  localparam int QUEUE_DEPTH = 256;
  localparam int QUEUE_ADDR_BITS = 8;

endpackage
