// Overlap-add of the previous slot's filter tail onto one engine's samples.
module dmt_overlap_add
  import dmt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,
  input  logic [8*OUTPUT_WIDTH-1:0]         smp_data,
  input  logic                              smp_sof,
  input  logic [(TAPS-1)*OUTPUT_WIDTH-1:0]  tail_data,     // from the previous slot of the subband
  output logic [8*(OUTPUT_WIDTH+1)-1:0]     sum_data,      // eight 11-bit samples
  output logic                              sum_sof
);

  localparam int W = OUTPUT_WIDTH;

  logic [8*W-1:0]        capture_data;
  logic [(TAPS-1)*W-1:0] capture_tail;
  logic                  capture_sof;

  // PORT CAPTURE
  // The tail changes one cycle before the first beat that uses it and then holds, so it
  // is captured every cycle in the same stage as the samples.
  always_ff @(posedge clk) begin
    capture_data <= smp_data;
    capture_tail <= tail_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      capture_sof <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      capture_sof <= smp_sof;
      sum_sof <= capture_sof;
    end
  end

  // TAIL ADDITION
  for (genvar i = 0; i < 8; i++) begin : g_sample
    logic [W:0] sample;
    logic [W:0] tail;

    assign sample = {capture_data[W*i+W-1], capture_data[W*i +: W]};

    if (i < TAPS - 1) begin : g_tail
      assign tail = capture_sof ? {capture_tail[W*i+W-1], capture_tail[W*i +: W]} : '0;
    end else begin : g_no_tail
      assign tail = '0;
    end

    always_ff @(posedge clk) begin
      sum_data[(W+1)*i +: W+1] <= sample + tail;
    end
  end

endmodule
