// Multiply by e^(j pi n / 4), n = 0 to 3, with registered products and an unregistered result.
module dmt_twiddle_octant (
  input  logic               clk,
  input  logic signed [15:0] operand_real,
  input  logic signed [15:0] operand_imag,
  input  logic [1:0]         octant,         // n
  output logic signed [15:0] result_real,
  output logic signed [15:0] result_imag
);

  // round(1024 cos(pi / 4))
  localparam logic signed [11:0] DIAGONAL = 12'sd724;

  logic [1:0]         octant_delay;
  logic signed [15:0] plain_real;
  logic signed [15:0] plain_imag;
  logic signed [15:0] negative_imag;
  logic signed [26:0] real_diagonal;
  logic signed [26:0] imag_diagonal;
  logic signed [27:0] difference;
  logic signed [27:0] sum;
  logic signed [27:0] sum_less;

  // PRODUCTS
  // n = 0 and 2 are exact and bypass the products.
  always_ff @(posedge clk) begin
    octant_delay <= octant;
    plain_real <= operand_real;
    plain_imag <= operand_imag;
    negative_imag <= -operand_imag;
    real_diagonal <= operand_real * DIAGONAL;
    imag_diagonal <= operand_imag * DIAGONAL;
  end

  // SUMS
  // For n = 3 the real part is floor(-(P + Q) / 1024), taken as the complement of
  // floor((P + Q - 1) / 1024), which saves negating the sum.
  assign difference = real_diagonal - imag_diagonal;
  assign sum = real_diagonal + imag_diagonal;
  assign sum_less = real_diagonal + imag_diagonal - 28'sd1;

  always_comb begin
    case (octant_delay)
      2'd0: begin
        result_real = plain_real;
        result_imag = plain_imag;
      end
      2'd1: begin
        result_real = difference[25:10];
        result_imag = sum[25:10];
      end
      2'd2: begin
        result_real = negative_imag;
        result_imag = plain_real;
      end
      default: begin
        result_real = ~sum_less[25:10];
        result_imag = difference[25:10];
      end
    endcase
  end

endmodule
