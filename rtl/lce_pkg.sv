// ============================================================================
// lce_pkg.sv  Cagayan-LCE sizes and shared types
// ============================================================================

package lce_pkg;

  // Sizing
  localparam int LANES       = 2;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int POINTS      = 32;
  localparam int FRAME       = 1024;
  localparam int HALF        = 512;
  localparam int MAX_TAPS    = 512;

  // Sample formats
  localparam int BF16_W      = 16;
  localparam int SAMPLE_W    = 16;
  localparam int COMPLEX_W   = 2 * SAMPLE_W;
  localparam int EXP_W       = 10;

  // Streams
  localparam int IN_W        = 128;
  localparam int X2_W        = 64;
  localparam int OUT_W       = 64;
  localparam int BEAT_SAMPLES = 4;

  // Register port
  localparam int CFG_ADDR_W  = 16;
  localparam int CFG_DATA_W  = 32;

  // Memories
  localparam int FRAME_WORDS    = 256;
  localparam int FRAME_ADDR_W   = 8;
  localparam int BANKS          = 4;
  localparam int BANK_WORDS     = 128;
  localparam int BANK_ADDR_W    = 7;
  localparam int BANK_DATA_W    = 64;
  localparam int SPECTRUM_WORDS = 256;
  localparam int SPECTRUM_ADDR_W = 8;
  localparam int SPECTRUM_DATA_W = 128;

  // Scan
  localparam int SCAN_CHAINS = 9;

  // Lane latencies in advancing cycles
  localparam int LANE_KERNEL_LATENCY = 45;  // sample in to its weight in
  localparam int LANE_MULT_LATENCY   = 5;   // weight in to result out

endpackage
