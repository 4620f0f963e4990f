// Four 32-point radix-2^2 decimation-in-frequency lanes with their outputs in bit-reversed order.
module dmt_sdf32 (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_mark,
  input  logic [3:0][15:0] in_real,
  input  logic [3:0][15:0] in_imag,
  output logic             early_valid,   // one cycle ahead of out_real and out_imag
  output logic             early_mark,
  output logic [3:0][15:0] out_real,
  output logic [3:0][15:0] out_imag
);

  import dmt_twiddle_pkg::lane_twiddle;

  // STAGE TIMING
  // Every stage takes one cycle, and the twiddles after stages 1 and 3 two more each, so
  // the stages start 0, 1, 4, 5 and 8 cycles after the lane input.
  logic [8:1] valid_delay;
  logic [8:1] mark_delay;
  logic [8:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_delay <= '0;
      mark_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[7:1], in_valid};
      mark_delay <= {mark_delay[7:1], in_mark};
    end
  end

  assign stage_valid = {valid_delay, in_valid};
  assign early_valid = valid_delay[8];
  assign early_mark = mark_delay[8];

  // STAGES
  logic [4:0][3:0][15:0] stage_in_real;
  logic [4:0][3:0][15:0] stage_in_imag;
  logic [4:0][3:0][15:0] stage_out_real;
  logic [4:0][3:0][15:0] stage_out_imag;
  logic [4:0][4:0]       stage_position;

  logic [3:0][15:0]      rotated_real;     // after the twiddle of stage 1
  logic [3:0][15:0]      rotated_imag;
  logic [3:0][15:0]      turned_real;      // after the octant twiddle of stage 3
  logic [3:0][15:0]      turned_imag;

  assign stage_in_real[0] = in_real;
  assign stage_in_imag[0] = in_imag;
  assign stage_in_real[1] = stage_out_real[0];
  assign stage_in_imag[1] = stage_out_imag[0];
  assign stage_in_real[2] = rotated_real;
  assign stage_in_imag[2] = rotated_imag;
  assign stage_in_real[3] = stage_out_real[2];
  assign stage_in_imag[3] = stage_out_imag[2];
  assign stage_in_real[4] = turned_real;
  assign stage_in_imag[4] = turned_imag;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int START = s + 2 * (s / 2);

    dmt_sdf_stage #(
      .STAGE (s)
    ) u_stage (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .scan_en      (scan_en),
      .in_valid     (stage_valid[START]),
      .in_real      (stage_in_real[s]),
      .in_imag      (stage_in_imag[s]),
      .out_position (stage_position[s]),
      .out_real     (stage_out_real[s]),
      .out_imag     (stage_out_imag[s])
    );
  end

  assign out_real = stage_out_real[4];
  assign out_imag = stage_out_imag[4];

  // TWIDDLES AFTER STAGES 1 AND 3
  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [15:0] product_real;
    logic signed [15:0] product_imag;
    logic signed [15:0] rotated_lane_real;
    logic signed [15:0] rotated_lane_imag;
    logic [1:0]         octant;
    logic signed [15:0] octant_real;
    logic signed [15:0] octant_imag;
    logic signed [15:0] turned_lane_real;
    logic signed [15:0] turned_lane_imag;

    // The coefficient is loaded with the stage output it belongs to. Each lane has its own
    // copy, because one register could not drive four lanes' multipliers in time.
    always_ff @(posedge clk) begin
      {cosine, sine} <= lane_twiddle(stage_position[1]);
    end

    dmt_twiddle_mult #(
      .WIDTH        (16),
      .RESULT_WIDTH (16)
    ) u_rotate (
      .clk          (clk),
      .operand_real (stage_out_real[1][b]),
      .operand_imag (stage_out_imag[1][b]),
      .cosine       (cosine),
      .sine         (sine),
      .result_real  (product_real),
      .result_imag  (product_imag)
    );

    always_ff @(posedge clk) begin
      rotated_lane_real <= product_real;
      rotated_lane_imag <= product_imag;
    end

    assign rotated_real[b] = rotated_lane_real;
    assign rotated_imag[b] = rotated_lane_imag;

    // Octant a4 (a2 + 2 a3) of the position after stage 3.
    always_ff @(posedge clk) begin
      octant <= stage_position[3][0] ? {stage_position[3][1], stage_position[3][2]} : 2'd0;
    end

    dmt_twiddle_octant u_octant (
      .clk          (clk),
      .operand_real (stage_out_real[3][b]),
      .operand_imag (stage_out_imag[3][b]),
      .octant       (octant),
      .result_real  (octant_real),
      .result_imag  (octant_imag)
    );

    always_ff @(posedge clk) begin
      turned_lane_real <= octant_real;
      turned_lane_imag <= octant_imag;
    end

    assign turned_real[b] = turned_lane_real;
    assign turned_imag[b] = turned_lane_imag;
  end

endmodule
