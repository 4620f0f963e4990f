// Multiply by e^(j pi n / 4), n = 0 to 3, with registered products and an unregistered result.
module dmt_twiddle_octant (
  input  logic               clk,
  input  logic signed [15:0] operand_real,
  input  logic signed [15:0] operand_imag,
  input  logic [1:0]         octant,         // n
  output logic signed [15:0] result_real,
  output logic signed [15:0] result_imag
);

  // round(16384 cos(pi / 4))
  localparam logic signed [15:0] DIAGONAL = 16'sd11585;
  localparam logic signed [15:0] DIAGONAL_NEGATIVE = -16'sd11585;

  logic [1:0]         octant_delay;
  logic signed [15:0] plain_real;
  logic signed [15:0] plain_imag;
  logic signed [15:0] negative_imag;
  logic signed [30:0] real_diagonal;
  logic signed [30:0] real_diagonal_negative;
  logic signed [30:0] imag_diagonal;
  logic signed [31:0] difference;
  logic signed [31:0] sum;
  logic signed [31:0] negative_sum;

  // PRODUCTS
  // With C = S = 16384 / sqrt(2) up to sign, three constant products cover n = 1 and 3.
  // n = 0 and 2 are exact and bypass them.
  always_ff @(posedge clk) begin
    octant_delay <= octant;
    plain_real <= operand_real;
    plain_imag <= operand_imag;
    negative_imag <= -operand_imag;
    real_diagonal <= operand_real * DIAGONAL;
    real_diagonal_negative <= operand_real * DIAGONAL_NEGATIVE;
    imag_diagonal <= operand_imag * DIAGONAL;
  end

  // SUMS
  assign difference = real_diagonal - imag_diagonal;
  assign sum = real_diagonal + imag_diagonal;
  assign negative_sum = real_diagonal_negative - imag_diagonal;

  always_comb begin
    case (octant_delay)
      2'd0: begin
        result_real = plain_real;
        result_imag = plain_imag;
      end
      2'd1: begin
        result_real = difference[29:14];
        result_imag = sum[29:14];
      end
      2'd2: begin
        result_real = negative_imag;
        result_imag = plain_real;
      end
      default: begin
        result_real = negative_sum[29:14];
        result_imag = difference[29:14];
      end
    endcase
  end

endmodule
