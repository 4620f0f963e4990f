// Sticky error flags of the engine and their clears from the ring.
module dmt_engine_status (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       pair_rst_n,           // main end of the clear crossings
  input  logic       receive_enable,
  input  logic       parity_error,
  input  logic       mismatch,
  input  logic [1:0] clear_toggle,
  output logic [1:0] flags                 // bit 0 parity, bit 1 mismatch
);

  logic [1:0] clear;
  logic [1:0] event_seen;

  for (genvar i = 0; i < 2; i++) begin : g_clear
    dmt_toggle_receiver u_clear_receiver (
      .clk        (clk),
      .rst_sync_n (pair_rst_n),
      .enable     (receive_enable),
      .toggle_in  (clear_toggle[i]),
      .level      (),
      .pulse      (clear[i])
    );
  end

  assign event_seen = {mismatch, parity_error};

  // An event in the cycle of a clear keeps the flag set.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~clear) | event_seen;
    end
  end

endmodule
