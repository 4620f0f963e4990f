// Sum and difference of one slot's subbands, clipped to the DAC width.
module dmt_combiner
  import dmt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic [8*(OUTPUT_WIDTH+1)-1:0]   lo_data,
  input  logic [8*(OUTPUT_WIDTH+1)-1:0]   hi_data,
  input  logic                            lo_sof,
  input  logic                            hi_sof,
  output logic [8*DAC_WIDTH-1:0]          lane_a,
  output logic [8*DAC_WIDTH-1:0]          lane_b,
  output logic [15:0]                     clipped,      // samples 0 to 7 of lane a, then lane b
  output logic                            slot_sof,
  output logic                            slot_busy     // a symbol beat is in this stage
);

  localparam int W = OUTPUT_WIDTH + 1;
  localparam int S = W + 1;
  localparam int D = DAC_WIDTH;

  logic [S-1:0] sum [8];
  logic [S-1:0] difference [8];
  logic [5:0]   beats_left;

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      sum[i] <= {lo_data[W*i+W-1], lo_data[W*i +: W]} + {hi_data[W*i+W-1], hi_data[W*i +: W]};
      difference[i] <= {lo_data[W*i+W-1], lo_data[W*i +: W]} - {hi_data[W*i+W-1], hi_data[W*i +: W]};
    end
  end

  // SYMBOL BEATS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beats_left <= 6'd0;
      slot_sof <= 1'b0;
      slot_busy <= 1'b0;
    end else begin
      if (lo_sof || hi_sof) begin
        beats_left <= 6'd35;
      end else if (beats_left != 6'd0) begin
        beats_left <= beats_left - 6'd1;
      end
      slot_sof <= lo_sof || hi_sof;
      slot_busy <= lo_sof || hi_sof || beats_left != 6'd0;
    end
  end

  // CLIP
  function automatic logic [D:0] clip(logic [S-1:0] value);
    logic high;
    logic low;
    high = !value[S-1] && value[S-2:D-1] != '0;
    low = value[S-1] && value[S-2:D-1] != '1;
    if (high) begin
      return {1'b1, 1'b0, {(D-1){1'b1}}};
    end else if (low) begin
      return {1'b1, 1'b1, {(D-1){1'b0}}};
    end
    return {1'b0, value[D-1:0]};
  endfunction

  // Only samples inside a symbol are counted.
  logic [15:0] overflow;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      {overflow[i], lane_a[D*i +: D]} = clip(sum[i]);
      {overflow[8+i], lane_b[D*i +: D]} = clip(difference[i]);
    end
  end

  assign clipped = slot_busy ? overflow : 16'd0;

endmodule
