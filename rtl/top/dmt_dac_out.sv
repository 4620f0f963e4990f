// DAC lane output registers.
module dmt_dac_out
  import dmt_pkg::*;
(
  input  logic                       clk,
  input  logic [3:0]                 rst_sync_n,    // slot k's reset, beside its flops
  input  logic [3:0][8*DAC_WIDTH-1:0] lane_a,
  input  logic [3:0][8*DAC_WIDTH-1:0] lane_b,
  input  logic [3:0]                 slot_sof,
  input  logic [3:0]                 slot_busy,
  output logic [255:0]               dac_a,
  output logic [255:0]               dac_b,
  output logic [3:0]                 dac_sof,
  output logic                       dac_valid
);

  // A slot outside its symbols sends zero, and so does the whole lane in reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_sync_n[k] || !slot_busy[k]) begin
        dac_a[64*k +: 64] <= '0;
        dac_b[64*k +: 64] <= '0;
      end else begin
        dac_a[64*k +: 64] <= lane_a[k];
        dac_b[64*k +: 64] <= lane_b[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_sync_n[k]) begin
        dac_sof[k] <= 1'b0;
      end else begin
        dac_sof[k] <= slot_sof[k];
      end
    end
  end

  // dac_valid stands among slot 0's pins.
  always_ff @(posedge clk) begin
    if (!rst_sync_n[0]) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= |slot_busy;
    end
  end

endmodule
