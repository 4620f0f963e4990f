// One output sample of the stitching filter: carry-save products, their reduction and the final sum.
module dmt_stitch_lane
  import dmt_pkg::*;
(
  input  logic                                            clk,
  input  logic [SAMPLE_WIDTH*TAPS-1:0]                    window,   // s[i - t] in slice t
  input  logic [3*(COEF_WIDTH/2)*TAPS-1:0]                digits,   // recoded h[t] in slice t
  input  logic [SAMPLE_WIDTH+COEF_WIDTH+$clog2(TAPS)-1:0] bias,
  output logic [SAMPLE_WIDTH+COEF_WIDTH+$clog2(TAPS)-1:0] sum
);

  localparam int DIGIT_BITS = 3 * (COEF_WIDTH / 2);
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TAPS);
  localparam int ROWS = 2 * TAPS + 1;

  // The products' carry rows are zero in bit 0, and the bias row is live throughout.
  function automatic logic [ROWS*SUM_WIDTH-1:0] term_live();
    logic [ROWS*SUM_WIDTH-1:0] live;
    live = '0;
    for (int t = 0; t < TAPS; t++) begin
      live[SUM_WIDTH*(2*t) +: PRODUCT_WIDTH] = '1;
      live[SUM_WIDTH*(2*t+1) + 1 +: PRODUCT_WIDTH - 1] = '1;
    end
    live[SUM_WIDTH*(ROWS-1) +: SUM_WIDTH] = '1;
    return live;
  endfunction

  logic [ROWS*SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0]      partial_sum;
  logic [SUM_WIDTH-1:0]      partial_carry;

  // PRODUCTS
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic [PRODUCT_WIDTH-1:0] product_sum;
    logic [PRODUCT_WIDTH-1:0] product_carry;

    dmt_stitch_product u_product (
      .clk   (clk),
      .sample(window[SAMPLE_WIDTH*t +: SAMPLE_WIDTH]),
      .digits(digits[DIGIT_BITS*t +: DIGIT_BITS]),
      .sum   (product_sum),
      .carry (product_carry)
    );

    assign rows[SUM_WIDTH*(2*t) +: SUM_WIDTH] = SUM_WIDTH'(product_sum);
    assign rows[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = SUM_WIDTH'(product_carry);
  end

  assign rows[SUM_WIDTH*(ROWS-1) +: SUM_WIDTH] = bias;

  // REDUCTION
  // Every row is taken modulo 2^SUM_WIDTH, which the sum fits as a signed number.
  dmt_carry_save #(
    .ROWS (ROWS),
    .WIDTH(SUM_WIDTH),
    .LIVE (term_live())
  ) u_reduce (
    .clk  (clk),
    .rows (rows),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  // FINAL SUM
  always_ff @(posedge clk) begin
    sum <= partial_sum + partial_carry;
  end

endmodule
