// Reset synchronizer with asynchronous assertion and synchronous release.
module dmt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // The only asynchronous reset of the design.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_sync_n = test_mode ? rst_n_async : stage[1];

endmodule
