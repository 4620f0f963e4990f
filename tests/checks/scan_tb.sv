// Scan shift through the top's placed netlist with the engines' placed netlists inside.
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 23;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // The tester holds the functional clocks low while the clock muxes pass scan_clk.
  dmt_tx dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .ring_in    (9'h000),
    .ring_out   (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bs_data    (256'd0),
    .bs_valid   (1'b0),
    .bs_sof     (1'b0),
    .bs_ready   (),
    .dac_a      (),
    .dac_b      (),
    .dac_sof    (),
    .dac_valid  ()
  );

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("dmt_tx")) shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
