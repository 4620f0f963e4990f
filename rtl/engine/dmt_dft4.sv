// Exact four-point inverse DFT across the points Z[c + 32m], m = 0 to 3.
module dmt_dft4 (
  input  logic             clk,
  input  logic [3:0][13:0] point_real,
  input  logic [3:0][13:0] point_imag,
  output logic [3:0][15:0] lane_real,
  output logic [3:0][15:0] lane_imag
);

  logic signed [13:0] v_real [4];
  logic signed [13:0] v_imag [4];
  logic signed [14:0] sum02_real;
  logic signed [14:0] sum02_imag;
  logic signed [14:0] difference02_real;
  logic signed [14:0] difference02_imag;
  logic signed [14:0] sum13_real;
  logic signed [14:0] sum13_imag;
  logic signed [14:0] turned13_real;
  logic signed [14:0] turned13_imag;
  logic signed [15:0] y_real [4];
  logic signed [15:0] y_imag [4];

  for (genvar m = 0; m < 4; m++) begin : g_point
    assign v_real[m] = point_real[m];
    assign v_imag[m] = point_imag[m];
  end

  // FIRST LEVEL
  // turned13 is j (V1 - V3).
  always_ff @(posedge clk) begin
    sum02_real <= v_real[0] + v_real[2];
    sum02_imag <= v_imag[0] + v_imag[2];
    difference02_real <= v_real[0] - v_real[2];
    difference02_imag <= v_imag[0] - v_imag[2];
    sum13_real <= v_real[1] + v_real[3];
    sum13_imag <= v_imag[1] + v_imag[3];
    turned13_real <= v_imag[3] - v_imag[1];
    turned13_imag <= v_real[1] - v_real[3];
  end

  // SECOND LEVEL
  assign y_real[0] = sum02_real + sum13_real;
  assign y_imag[0] = sum02_imag + sum13_imag;
  assign y_real[1] = difference02_real + turned13_real;
  assign y_imag[1] = difference02_imag + turned13_imag;
  assign y_real[2] = sum02_real - sum13_real;
  assign y_imag[2] = sum02_imag - sum13_imag;
  assign y_real[3] = difference02_real - turned13_real;
  assign y_imag[3] = difference02_imag - turned13_imag;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      lane_real[b] <= y_real[b];
      lane_imag[b] <= y_imag[b];
    end
  end

endmodule
