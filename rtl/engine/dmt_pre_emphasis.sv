// Complex pre-emphasis of four points a cycle.
module dmt_pre_emphasis (
  input  logic               clk,
  input  logic               zero,               // the frame carries no symbol
  input  logic signed [4:0]  level_i [4],
  input  logic signed [4:0]  level_q [4],
  input  logic signed [8:0]  pe_re [4],
  input  logic signed [8:0]  pe_im [4],
  output logic [95:0]        point_data          // two cycles later, point i in bits 24i+23:24i
);

  // PRODUCTS
  logic signed [13:0] re_re [4];
  logic signed [13:0] im_im [4];
  logic signed [13:0] re_im [4];
  logic signed [13:0] im_re [4];
  logic               zero_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      re_re[i] <= level_i[i] * pe_re[i];
      im_im[i] <= level_q[i] * pe_im[i];
      re_im[i] <= level_i[i] * pe_im[i];
      im_re[i] <= level_q[i] * pe_re[i];
    end
    zero_q <= zero;
  end

  // SUMS
  logic signed [13:0] sum_re [4];
  logic signed [13:0] sum_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum_re[i] = re_re[i] - im_im[i];
      sum_im[i] = re_im[i] + im_re[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (zero_q) begin
        point_data[24*i +: 24] <= '0;
      end else begin
        point_data[24*i +: 24] <= {sum_im[i][13:2], sum_re[i][13:2]};
      end
    end
  end

endmodule
