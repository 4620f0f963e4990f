// Sizes shared by the engine and the top.
package dmt_pkg;

  // STITCHING FILTER
  localparam int TAPS = 2;
  localparam int COEF_WIDTH = 12;

  // SAMPLES
  localparam int SAMPLE_WIDTH = 16;   // transform output
  localparam int OUTPUT_WIDTH = 10;   // quantized engine output
  localparam int DAC_WIDTH = 8;

  // TEST
  localparam int SCAN_CHAINS = 9;     // eight main chains and one ring chain per engine

endpackage
