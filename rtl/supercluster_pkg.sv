// Sizes, formats and constants shared by every level of the supercluster builder.
package supercluster_pkg;

  // SWEEP ENGINE
  localparam int SWEEP_ROWS = 2;  // rows updated per cycle, one of 2, 3, 4, 6, 9; chosen from the first synthesis
  localparam int SWEEP_GROUPS = 36 / SWEEP_ROWS;
  localparam int SWEEP_CYCLES = SWEEP_GROUPS + 4;
  localparam int MAX_SWEEPS = 8;

  // EVENT GEOMETRY
  localparam int ETA_TOWERS = 32;
  localparam int PHI_TOWERS = 72;
  localparam int EVENT_WORDS = 288;
  localparam int EVENT_PERIOD = 324;
  localparam int TILE_COLUMNS = 16;
  localparam int TILE_ROWS = 36;
  localparam int TOWER_BITS = 16;
  localparam int ET_BITS = 10;

  // LABELS AND CLUSTERS
  localparam int LABEL_BITS = 16;   // {seed ET, tile, seed index}
  localparam int SEEDS_PER_TILE = 16;
  localparam int SUM_BITS = 22;     // whole barrel at full scale fits
  localparam int CLUSTERS = 64;
  localparam int MAX_SUPERCLUSTERS = 12;

  // CONFIGURATION
  localparam logic [31:0] HEADER_SIGNATURE = 32'hA5C3_3C5A;
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] TARGET_CONTROL = 4'h0;
  localparam logic [3:0] TARGET_WINDOW = 4'h1;
  localparam logic [3:0] TARGET_CALIBRATION = 4'h2;
  localparam int MAX_PACKET_ITEMS = 32;
  localparam int CONTROL_WORDS = 4;
  localparam int WINDOW_ENTRIES = 64;
  localparam int CALIBRATION_WORDS = 256;
  localparam int READBACK_QUEUE_DEPTH = 4;
  localparam int TABLE_FIFO_DEPTH = 32;
  localparam logic [9:0] SEED_THRESHOLD_RESET = 10'd4;
  localparam logic [9:0] NEIGHBOUR_THRESHOLD_RESET = 10'd1;
  localparam logic [7:0] WINDOW_ENTRY_RESET = 8'h21;  // phi half-width 2, eta half-width 1
  localparam logic [15:0] IDENTITY = 16'h5CB0;

  // SCAN
  localparam int SCAN_CHAINS_TILE = 56;
  localparam int SCAN_CHAINS_MERGER = 36;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS = 4 * SCAN_CHAINS_TILE + SCAN_CHAINS_MERGER + SCAN_CHAINS_TOP;

endpackage
