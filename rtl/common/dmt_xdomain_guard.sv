// Main-domain enable for receivers of toggles sent from the ring domain.
module dmt_xdomain_guard (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic ring_side_ready,    // rst_n synchronized into the ring domain
  output logic receive_enable
);

  // The ring end is cleared while ring_side_ready is low, so a toggle seen after the rise is new
  dmt_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ready_sync (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .d          (ring_side_ready),
    .q          (receive_enable)
  );

endmodule
