// Twiddles W128^(-b c) of lanes 1 to 3 between the four-point DFT and the lane transforms.
module dmt_step_twiddle (
  input  logic             clk,
  input  logic [4:0]       index,        // c, one cycle ahead of the points
  input  logic [3:0][15:0] point_real,
  input  logic [3:0][15:0] point_imag,
  output logic [3:0][15:0] lane_real,
  output logic [3:0][15:0] lane_imag
);

  import dmt_twiddle_pkg::twiddle;

  // LANE 0
  // Lane 0 has no twiddle and is delayed to match the others.
  logic [15:0] plain_real;
  logic [15:0] plain_imag;

  always_ff @(posedge clk) begin
    plain_real <= point_real[0];
    plain_imag <= point_imag[0];
    lane_real[0] <= plain_real;
    lane_imag[0] <= plain_imag;
  end

  // LANES 1 TO 3
  for (genvar b = 1; b < 4; b++) begin : g_lane
    localparam logic [7:0] STEP = 8'(2 * b);

    logic [7:0]         table_index;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;

    assign table_index = STEP * {3'b000, index};

    always_ff @(posedge clk) begin
      {cosine, sine} <= twiddle(table_index);
    end

    dmt_twiddle_mult #(
      .WIDTH        (16),
      .RESULT_WIDTH (16)
    ) u_rotate (
      .clk          (clk),
      .operand_real (point_real[b]),
      .operand_imag (point_imag[b]),
      .cosine       (cosine),
      .sine         (sine),
      .result_real  (rotated_real),
      .result_imag  (rotated_imag)
    );

    always_ff @(posedge clk) begin
      lane_real[b] <= rotated_real;
      lane_imag[b] <= rotated_imag;
    end
  end

endmodule
