// Pairing of X[k] with conj(X[128 - k]) into the points Z[c + 32m] of the complex transform.
module dmt_pair_former (
  input  logic             clk,
  input  logic [3:0][23:0] read_lower,
  input  logic [3:0][23:0] read_upper,
  input  logic [4:0]       index,        // c
  input  logic             index_zero,   // c = 0
  input  logic             index_swap,   // c > 16, entry c is the upper one
  output logic [3:0][13:0] point_real,
  output logic [3:0][13:0] point_imag
);

  import dmt_twiddle_pkg::twiddle;

  for (genvar m = 0; m < 4; m++) begin : g_lane
    logic [23:0]        own;
    logic [23:0]        mirror_normal;
    logic [23:0]        mirror;
    logic signed [11:0] own_real;
    logic signed [11:0] own_imag;
    logic signed [11:0] mirror_real;
    logic signed [11:0] mirror_imag;
    logic signed [12:0] even_real;
    logic signed [12:0] even_imag;
    logic signed [12:0] odd_real;
    logic signed [12:0] odd_imag;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [12:0] even_real_delay [2];
    logic signed [12:0] even_imag_delay [2];
    logic signed [13:0] rotated_real;
    logic signed [13:0] rotated_imag;
    logic signed [13:0] turned_real;
    logic signed [13:0] turned_imag;
    logic signed [14:0] sum_real;
    logic signed [14:0] sum_imag;

    // PARTNER SELECT
    // The partner of k = c + 32m is entry (32 - c) mod 32 of row 3 - m, except for c = 0,
    // where it is entry 0 of row (4 - m) mod 4.
    assign own = index_swap ? read_upper[m] : read_lower[m];
    assign mirror_normal = index_swap ? read_lower[3-m] : read_upper[3-m];
    assign mirror = index_zero ? read_upper[(4-m)%4] : mirror_normal;

    assign own_real = own[11:0];
    assign own_imag = own[23:12];
    assign mirror_real = mirror[11:0];
    assign mirror_imag = mirror[23:12];

    // E AND D
    always_ff @(posedge clk) begin
      even_real <= own_real + mirror_real;
      even_imag <= own_imag - mirror_imag;
      odd_real <= own_real - mirror_real;
      odd_imag <= own_imag + mirror_imag;
      {cosine, sine} <= twiddle({1'b0, 2'(m), index});
    end

    // ROTATION BY e^(j 2 pi k / 256)
    dmt_twiddle_mult #(
      .WIDTH        (13),
      .RESULT_WIDTH (14)
    ) u_rotate (
      .clk          (clk),
      .operand_real (odd_real),
      .operand_imag (odd_imag),
      .cosine       (cosine),
      .sine         (sine),
      .result_real  (rotated_real),
      .result_imag  (rotated_imag)
    );

    always_ff @(posedge clk) begin
      even_real_delay[0] <= even_real;
      even_imag_delay[0] <= even_imag;
      even_real_delay[1] <= even_real_delay[0];
      even_imag_delay[1] <= even_imag_delay[0];
      turned_real <= rotated_real;
      turned_imag <= rotated_imag;
    end

    // Z = (E + jT) / 2
    assign sum_real = 15'(even_real_delay[1]) - 15'(turned_imag);
    assign sum_imag = 15'(even_imag_delay[1]) + 15'(turned_real);

    always_ff @(posedge clk) begin
      point_real[m] <= sum_real[14:1];
      point_imag[m] <= sum_imag[14:1];
    end
  end

endmodule
