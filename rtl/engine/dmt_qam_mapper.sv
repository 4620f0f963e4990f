// Gray-coded QAM mapper for four subcarriers a cycle.
module dmt_qam_mapper (
  input  logic              clk,
  input  logic [3:0]        code_i [4],
  input  logic [3:0]        code_q [4],
  input  logic [2:0]        bits_i [4],
  input  logic [2:0]        bits_q [4],
  output logic signed [4:0] level_i [4],     // one cycle after the codes
  output logic signed [4:0] level_q [4]
);

  function automatic logic [3:0] gray_decode(input logic [3:0] code);
    gray_decode = code ^ (code >> 1) ^ (code >> 2) ^ (code >> 3);
  endfunction

  // An axis with b bits has levels 2n + 1 - 2^b, and none without bits.
  function automatic logic signed [4:0] axis_level(input logic [3:0] code, input logic [2:0] bits);
    logic [5:0] odd;
    odd = {1'b0, gray_decode(code), 1'b1};
    if (bits == 3'd0) begin
      axis_level = '0;
    end else begin
      axis_level = 5'(odd - (6'd1 << bits));
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      level_i[i] <= axis_level(code_i[i], bits_i[i]);
      level_q[i] <= axis_level(code_q[i], bits_q[i]);
    end
  end

endmodule
