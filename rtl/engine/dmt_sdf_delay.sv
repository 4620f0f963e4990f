// Delay line of a single-delay-feedback stage, shifted on valid inputs only.
module dmt_sdf_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic                        shift_clock;
  logic [DEPTH-1:0][WIDTH-1:0] line;

  dmt_clock_gate u_gate (
    .clk        (clk),
    .enable     (shift),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    line[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign data_out = line[DEPTH-1];

endmodule
