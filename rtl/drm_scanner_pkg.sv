// Scanner package

package drm_scanner_pkg;

  // Trellis array size, 64 or 32 only
  localparam int ACS_UNITS = 32;

  // Robustness modes
  localparam logic [1:0] MODE_A = 2'd0;
  localparam logic [1:0] MODE_B = 2'd1;
  localparam logic [1:0] MODE_C = 2'd2;
  localparam logic [1:0] MODE_D = 2'd3;

  // Sizes
  localparam int FFT_POINTS = 1024;
  localparam int RING_SAMPLES = 2048;
  localparam int TABLE_ENTRIES = 256;
  localparam int TABLE_DATA_BITS = 41;
  localparam int TABLE_CHECK_BITS = 7;
  localparam int METRIC_BITS = 10;
  localparam int SOFT_BITS = 3;

endpackage
