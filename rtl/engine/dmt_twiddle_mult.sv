// Complex multiply by a Q1.10 twiddle with registered products and an unregistered sum.
module dmt_twiddle_mult #(
  parameter int WIDTH = 16,
  parameter int RESULT_WIDTH = 16
) (
  input  logic                           clk,
  input  logic signed [WIDTH-1:0]        operand_real,
  input  logic signed [WIDTH-1:0]        operand_imag,
  input  logic signed [11:0]             cosine,
  input  logic signed [11:0]             sine,
  output logic signed [RESULT_WIDTH-1:0] result_real,
  output logic signed [RESULT_WIDTH-1:0] result_imag
);

  localparam int PRODUCT_WIDTH = WIDTH + 12;

  logic signed [PRODUCT_WIDTH-1:0] real_cosine;
  logic signed [PRODUCT_WIDTH-1:0] imag_sine;
  logic signed [PRODUCT_WIDTH-1:0] real_sine;
  logic signed [PRODUCT_WIDTH-1:0] imag_cosine;
  logic signed [PRODUCT_WIDTH:0]   sum_real;
  logic signed [PRODUCT_WIDTH:0]   sum_imag;

  // PRODUCTS
  always_ff @(posedge clk) begin
    real_cosine <= operand_real * cosine;
    imag_sine <= operand_imag * sine;
    real_sine <= operand_real * sine;
    imag_cosine <= operand_imag * cosine;
  end

  // SUMS
  // The caller registers the result, often behind a select, so the sums end the cycle.
  assign sum_real = real_cosine - imag_sine;
  assign sum_imag = real_sine + imag_cosine;

  assign result_real = sum_real[RESULT_WIDTH+9:10];
  assign result_imag = sum_imag[RESULT_WIDTH+9:10];

endmodule
