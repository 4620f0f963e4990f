// Staged coefficient copy, loaded from the ring shadows on request.
module dmt_coef_stage
  import dmt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,
  input  logic                          pair_rst_n,       // main end of the request pair
  input  logic                          receive_enable,
  input  logic                          request_toggle,
  input  logic [COEF_WIDTH*TAPS-1:0]    shadow,
  output logic                          done_toggle,
  input  logic                          apply_frame,      // first cycle of a frame with apply
  output logic [COEF_WIDTH*TAPS-1:0]    apply_copy        // staged copy as the last apply found it
);

  localparam logic [COEF_WIDTH*TAPS-1:0] PASS_THROUGH = (COEF_WIDTH*TAPS)'(1024);

  logic                       request;
  logic                       staged_clk;
  logic [COEF_WIDTH*TAPS-1:0] staged;

  dmt_toggle_receiver u_request_receiver (
    .clk        (clk),
    .rst_sync_n (pair_rst_n),
    .enable     (receive_enable),
    .toggle_in  (request_toggle),
    .level      (),
    .pulse      (request)
  );

  // STAGED COPY
  dmt_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (request),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_sync_n) begin
      staged <= PASS_THROUGH;
    end else begin
      staged <= shadow;
    end
  end

  // APPLY COPY
  // The filter takes its coefficients when the apply frame reaches it, about L cycles later.
  // The copy is taken here at the frame's start, so that a COEF write landing in between
  // cannot give that frame a mixture of the old and the new set.
  logic apply_clk;

  dmt_clock_gate u_apply_gate (
    .clk        (clk),
    .enable     (apply_frame),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (apply_clk)
  );

  // One copy serves because the next apply frame comes later than this one reaches the
  // filter: the top's 16-ring-cycle wait, the round and the acknowledge take longer.
  always_ff @(posedge apply_clk) begin
    if (!rst_sync_n) begin
      apply_copy <= PASS_THROUGH;
    end else begin
      apply_copy <= staged;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!pair_rst_n) begin
      done_toggle <= 1'b0;
    end else if (request) begin
      done_toggle <= ~done_toggle;
    end
  end

endmodule
