// Clock selection between the functional and the test clock.
module dmt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static in each mode, so no glitch-free switching is needed.
  assign clk_out = select ? clk1 : clk0;

endmodule
