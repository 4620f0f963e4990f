// Main-domain enable for receivers of toggles sent from the ring domain.
module dmt_xdomain_guard (
  input  logic clk,
  input  logic rst_sync_n,         // main end's clear: either reset, in the main domain
  input  logic ring_side_ready,    // ring end's clear: either reset, in the ring domain
  output logic receive_enable
);

  // Either reset pulls ring_side_ready low asynchronously and clears this synchronizer, and
  // ring_side_ready rises only after the ring end has cleared its toggles, so a toggle seen
  // while receive_enable is high is a new request. A glitch on ring_side_ready needs one
  // reset to assert as the other's synchronizer releases, and that assertion clears these
  // flops too.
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
