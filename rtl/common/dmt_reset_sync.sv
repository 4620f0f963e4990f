// Reset synchronizer with asynchronous assertion and synchronous release.
module dmt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;
  logic       bypass;

  // The only asynchronous reset of the design.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset directly from the pin. The bypass is a cell of its
  // own so that synthesis cannot merge it into the gates behind the
  // synchronizer, where test_mode = 0 would no longer block the raw reset.
  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_n_async),
    .Y (bypass)
  );

  assign rst_sync_n = bypass | (~test_mode & stage[1]);

endmodule
