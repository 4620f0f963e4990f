// Tail of the stitching filter, computed from the last prefix samples in transposed form.
module dmt_stitch_tail
  import dmt_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst_sync_n,
  input  logic                                                        scan_en,
  input  logic                                                        start,
  input  logic [SAMPLE_WIDTH*(TAPS-1)-1:0]                            samples,  // s[33 - TAPS] to s[31]
  input  logic [3*(COEF_WIDTH/2)*(TAPS-1)-1:0]                        digits,   // recoded h[1] to h[TAPS - 1]
  output logic [(SAMPLE_WIDTH+COEF_WIDTH+$clog2(TAPS-1))*(TAPS-1)-1:0] tail
);

  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int DIGIT_BITS = 3 * DIGITS;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int TAIL_WIDTH = PRODUCT_WIDTH + $clog2(TAPS - 1);
  localparam int STEP_WIDTH = $clog2(TAPS + 1);

  // Offset of the inverted sign bits of one product's rows, negated
  function automatic logic [TAIL_WIDTH-1:0] row_offset();
    logic [TAIL_WIDTH-1:0] offset;
    offset = '0;
    for (int r = 0; r < DIGITS; r++) begin
      offset = offset - (TAIL_WIDTH'(1) << (SAMPLE_WIDTH + 1 + 2 * r));
    end
    return offset;
  endfunction

  localparam logic [TAIL_WIDTH-1:0] OFFSET = row_offset();

  logic [STEP_WIDTH-1:0]   steps;
  logic                    active;
  logic                    tail_clk;
  logic [SAMPLE_WIDTH-1:0] queue [TAPS-1];
  logic [TAIL_WIDTH-1:0]   partial [TAPS-1];   // partial[j] becomes tail sample j

  // STEP COUNT
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      steps <= '0;
    end else if (start) begin
      steps <= STEP_WIDTH'(TAPS);
    end else if (steps != '0) begin
      steps <= steps - 1'b1;
    end
  end

  assign active = start | (steps != '0);

  dmt_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .gclk      (tail_clk)
  );

  // SAMPLE QUEUE
  // The last entry reloads at every step. What it takes after the start reaches the head
  // only after the final step, so it needs no hold.
  always_ff @(posedge tail_clk) begin
    for (int i = 0; i < TAPS - 2; i++) begin
      queue[i] <= start ? samples[SAMPLE_WIDTH*i +: SAMPLE_WIDTH] : queue[i+1];
    end
    queue[TAPS-2] <= samples[SAMPLE_WIDTH*(TAPS-2) +: SAMPLE_WIDTH];
  end

  // PRODUCTS AND PARTIAL SUMS
  // One sample enters per step, and TAPS - 1 steps after the first product the partial
  // sums hold the tail. Whatever they held before the start has been shifted out by then.
  for (genvar j = 0; j < TAPS - 1; j++) begin : g_tap
    logic [PRODUCT_WIDTH-1:0] product_sum;
    logic [PRODUCT_WIDTH-1:0] product_carry;
    logic [DIGIT_BITS-1:0]    tap_digits;
    logic [TAIL_WIDTH-1:0]    bias;
    logic [TAIL_WIDTH-1:0]    above;

    assign tap_digits = digits[DIGIT_BITS*j +: DIGIT_BITS];

    dmt_stitch_product u_product (
      .clk   (tail_clk),
      .sample(queue[0]),
      .digits(tap_digits),
      .sum   (product_sum),
      .carry (product_carry)
    );

    // The ones that the negative digits miss sit below the offset's lowest bit.
    always_comb begin
      bias = OFFSET;
      for (int r = 0; r < DIGITS; r++) begin
        bias[2*r] = tap_digits[3*r+2];
      end
    end

    if (j < TAPS - 2) begin : g_chain
      assign above = partial[j+1];
    end else begin : g_last
      assign above = '0;
    end

    always_ff @(posedge tail_clk) begin
      partial[j] <= above + TAIL_WIDTH'(product_sum) + TAIL_WIDTH'(product_carry) + bias;
    end

    assign tail[TAIL_WIDTH*j +: TAIL_WIDTH] = partial[j];
  end

endmodule
