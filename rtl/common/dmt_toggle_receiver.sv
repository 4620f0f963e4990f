// Receiving end of a toggle crossing, with a pulse for every change.
module dmt_toggle_receiver (
  input  logic clk,
  input  logic rst_sync_n,    // both domains' resets in this domain
  input  logic enable,        // low holds the end cleared
  input  logic toggle_in,
  output logic level,         // synchronized toggle
  output logic pulse
);

  logic clear_n;
  logic seen;

  assign clear_n = rst_sync_n & enable;

  dmt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_toggle_sync (
    .clk        (clk),
    .rst_sync_n (clear_n),
    .d          (toggle_in),
    .q          (level)
  );

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      seen <= 1'b0;
    end else begin
      seen <= level;
    end
  end

  assign pulse = level ^ seen;

endmodule
