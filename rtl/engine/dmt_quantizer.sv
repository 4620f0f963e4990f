// Output quantizer that truncates a filter sum to ten bits and saturates.
module dmt_quantizer
  import dmt_pkg::*;
#(
  parameter int WIDTH = 31
) (
  input  logic [WIDTH-1:0]        value,
  output logic [OUTPUT_WIDTH-1:0] sample
);

  localparam int SHIFT = 13;
  localparam int KEPT = WIDTH - SHIFT;
  localparam logic signed [KEPT-1:0] HIGHEST = (1 <<< (OUTPUT_WIDTH - 1)) - 1;
  localparam logic signed [KEPT-1:0] LOWEST = -(1 <<< (OUTPUT_WIDTH - 1));

  logic signed [KEPT-1:0] shifted;

  // TRUNCATION
  assign shifted = value[WIDTH-1:SHIFT];

  // SATURATION
  always_comb begin
    if (shifted > HIGHEST) begin
      sample = HIGHEST[OUTPUT_WIDTH-1:0];
    end else if (shifted < LOWEST) begin
      sample = LOWEST[OUTPUT_WIDTH-1:0];
    end else begin
      sample = shifted[OUTPUT_WIDTH-1:0];
    end
  end

endmodule
