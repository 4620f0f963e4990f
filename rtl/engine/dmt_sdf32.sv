// Four 32-point radix-2 decimation-in-frequency lanes with their outputs in bit-reversed order.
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

  // STAGE TIMING
  // Stages 0, 1 and 2 take two cycles and stages 3 and 4 one.
  logic [7:1] valid_delay;
  logic [7:1] mark_delay;
  logic [7:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_delay <= '0;
      mark_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[6:1], in_valid};
      mark_delay <= {mark_delay[6:1], in_mark};
    end
  end

  assign stage_valid = {valid_delay, in_valid};
  assign early_valid = valid_delay[7];
  assign early_mark = mark_delay[7];

  // STAGES
  logic [5:0][3:0][15:0] stage_real;
  logic [5:0][3:0][15:0] stage_imag;

  assign stage_real[0] = in_real;
  assign stage_imag[0] = in_imag;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int START = (s < 3) ? 2 * s : s + 3;

    dmt_sdf_stage #(
      .STAGE (s)
    ) u_stage (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .in_valid   (stage_valid[START]),
      .in_real    (stage_real[s]),
      .in_imag    (stage_imag[s]),
      .out_real   (stage_real[s+1]),
      .out_imag   (stage_imag[s+1])
    );
  end

  assign out_real = stage_real[5];
  assign out_imag = stage_imag[5];

endmodule
