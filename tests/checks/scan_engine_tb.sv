// Scan shift through the engine's placed netlist, with both clock ports on the shift clock.
module scan_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dmt_engine dut (
    .clk        (scan_clk),
    .rst_n      (1'b1),
    .ring_clk   (scan_clk),
    .ring_rst_n (1'b1),
    .ring_in    (9'h000),
    .ring_out   (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sym_start  (1'b0),
    .sym_skip   (1'b0),
    .sym_apply  (1'b0),
    .lnk_data   (32'd0),
    .lnk_valid  (1'b0),
    .lnk_last   (1'b0),
    .lnk_ready  (),
    .smp_data   (),
    .smp_sof    (),
    .tail_data  ()
  );

  scan_shift_checker #(.CHAINS(CHAINS), .LEVEL("dmt_engine")) shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
