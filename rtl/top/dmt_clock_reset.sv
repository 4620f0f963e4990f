// Clock selection and reset synchronizers of the top.
module dmt_clock_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic main_clk,
  output logic ring_clock,
  output logic main_rst_sync_n,       // rst_n in the main domain
  output logic ring_rst_sync_n,       // ring_rst_n in the ring domain
  output logic ring_rst_in_main_n,    // ring_rst_n in the main domain
  output logic main_rst_in_ring_n,    // rst_n in the ring domain
  output logic handshake_rst_sync_n   // rst_n in the main domain, for bs_ready only
);

  // CLOCK TREES
  dmt_clock_mux u_main_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (main_clk)
  );

  dmt_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // OWN DOMAIN RESETS
  dmt_reset_sync u_main_reset_sync (
    .clk         (main_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (main_rst_sync_n)
  );

  dmt_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // bs_ready has little time after its clock edge, so its gate comes from a copy without
  // the test bypass mux. It drives no register, so scan does not need to control it.
  dmt_reset_sync u_handshake_reset_sync (
    .clk         (main_clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (handshake_rst_sync_n)
  );

  // CROSS COPIES
  dmt_reset_sync u_ring_reset_in_main (
    .clk         (main_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_in_main_n)
  );

  dmt_reset_sync u_main_reset_in_ring (
    .clk         (ring_clock),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (main_rst_in_ring_n)
  );

endmodule
