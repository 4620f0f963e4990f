// Integrated clock gate with test enable.
module dmt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_sync_n,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate, so that gated registers see their synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | ~rst_sync_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
