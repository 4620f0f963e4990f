// Product of a sample and a recoded coefficient, registered in carry-save form.
module dmt_stitch_product
  import dmt_pkg::*;
(
  input  logic                                clk,
  input  logic [SAMPLE_WIDTH-1:0]             sample,
  input  logic [3*(COEF_WIDTH/2)-1:0]         digits,   // per radix-4 digit: negative, two, one
  output logic [SAMPLE_WIDTH+COEF_WIDTH-1:0]  sum,
  output logic [SAMPLE_WIDTH+COEF_WIDTH-1:0]  carry
);

  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int ROW_WIDTH = SAMPLE_WIDTH + 2;   // a digit of -2 to 2 times the sample
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;

  // Live bits of every row
  function automatic logic [DIGITS*PRODUCT_WIDTH-1:0] partial_live();
    logic [DIGITS*PRODUCT_WIDTH-1:0] live;
    live = '0;
    for (int r = 0; r < DIGITS; r++) begin
      live[PRODUCT_WIDTH*r + 2*r +: ROW_WIDTH] = '1;
    end
    return live;
  endfunction

  logic signed [ROW_WIDTH-1:0]     single;
  logic [DIGITS*PRODUCT_WIDTH-1:0] rows;

  assign single = ROW_WIDTH'($signed(sample));

  // PARTIAL PRODUCTS
  // A negative digit takes the ones' complement, and the missing one is left to a bias
  // that is added after this stage. Inverting the sign bit adds 2^17 to a row and keeps it
  // non-negative, and the same bias takes that back.
  for (genvar r = 0; r < DIGITS; r++) begin : g_row
    logic                        negative;
    logic                        two;
    logic                        one;
    logic signed [ROW_WIDTH-1:0] multiple;
    logic [ROW_WIDTH-1:0]        selected;

    assign {negative, two, one} = digits[3*r +: 3];

    always_comb begin
      if (two) begin
        multiple = single <<< 1;
      end else if (one) begin
        multiple = single;
      end else begin
        multiple = '0;
      end
    end

    assign selected = negative ? ~multiple : multiple;
    assign rows[PRODUCT_WIDTH*r +: PRODUCT_WIDTH] =
      PRODUCT_WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * r);
  end

  // REDUCTION
  dmt_carry_save #(
    .ROWS (DIGITS),
    .WIDTH(PRODUCT_WIDTH),
    .LIVE (partial_live())
  ) u_reduce (
    .clk  (clk),
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
