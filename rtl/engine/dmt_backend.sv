// Back end of the engine: prefix reader, stitching filter and output quantizers.
module dmt_backend
  import dmt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,
  input  logic                       tr_done,
  input  logic                       tr_half,
  input  logic                       tr_sof,
  input  logic                       tr_apply,
  output logic                       rb_read,
  output logic [5:0]                 rb_address,
  input  logic [63:0]                rb_data0,
  input  logic [63:0]                rb_data1,
  input  logic [12*TAPS-1:0]         coef_staged,
  output logic [79:0]                smp_data,
  output logic                       smp_sof,
  output logic [10*(TAPS-1)-1:0]     tail_data
);

  localparam int LANES = 8;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(TAPS);
  localparam int TAIL_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(TAPS - 1);

  logic                              read_first;
  logic                              read_sof;
  logic                              read_apply;
  logic                              read_tail;
  logic                              read_mark;
  logic [SUM_WIDTH*LANES-1:0]        sum;
  logic                              sum_valid;
  logic                              sum_sof;
  logic                              sum_mark;
  logic [TAIL_WIDTH*(TAPS-1)-1:0]    tail;
  logic [OUTPUT_WIDTH*LANES-1:0]     quantized;
  logic [OUTPUT_WIDTH*(TAPS-1)-1:0]  tail_quantized;
  logic                              tail_clk;

  // READER
  dmt_prefix_reader u_reader (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .tr_done   (tr_done),
    .tr_half   (tr_half),
    .tr_sof    (tr_sof),
    .tr_apply  (tr_apply),
    .rb_read   (rb_read),
    .rb_address(rb_address),
    .read_first(read_first),
    .read_sof  (read_sof),
    .read_apply(read_apply),
    .read_tail (read_tail),
    .read_mark (read_mark)
  );

  // FILTER
  dmt_stitch_filter u_filter (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .read_valid (rb_read),
    .read_first (read_first),
    .read_sof   (read_sof),
    .read_apply (read_apply),
    .read_tail  (read_tail),
    .read_mark  (read_mark),
    .rb_data0   (rb_data0),
    .rb_data1   (rb_data1),
    .coef_staged(coef_staged),
    .sum        (sum),
    .sum_valid  (sum_valid),
    .sum_sof    (sum_sof),
    .sum_mark   (sum_mark),
    .tail       (tail)
  );

  // QUANTIZERS
  // Kept next to the output registers, because a later change replaces them on the layout.
  for (genvar k = 0; k < LANES; k++) begin : g_sample_quantizer
    dmt_quantizer #(
      .WIDTH(SUM_WIDTH)
    ) u_quantizer (
      .value (sum[SUM_WIDTH*k +: SUM_WIDTH]),
      .sample(quantized[OUTPUT_WIDTH*k +: OUTPUT_WIDTH])
    );
  end

  for (genvar j = 0; j < TAPS - 1; j++) begin : g_tail_quantizer
    dmt_quantizer #(
      .WIDTH(TAIL_WIDTH)
    ) u_quantizer (
      .value (tail[TAIL_WIDTH*j +: TAIL_WIDTH]),
      .sample(tail_quantized[OUTPUT_WIDTH*j +: OUTPUT_WIDTH])
    );
  end

  // OUTPUT REGISTERS
  // Samples outside a frame, and from the edge where a reset begins, are zero.
  always_ff @(posedge clk) begin
    if (sum_valid && rst_sync_n) begin
      smp_data <= quantized;
    end else begin
      smp_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      smp_sof <= 1'b0;
    end else begin
      smp_sof <= sum_sof;
    end
  end

  dmt_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (sum_mark),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .gclk      (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_sync_n) begin
      tail_data <= '0;
    end else begin
      tail_data <= tail_quantized;
    end
  end

endmodule
