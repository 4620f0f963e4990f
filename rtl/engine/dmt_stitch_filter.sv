// Stitching filter: eight outputs a beat, the frame's tail and the applied coefficients.
module dmt_stitch_filter
  import dmt_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst_sync_n,
  input  logic                                                        scan_en,
  input  logic                                                        read_valid,
  input  logic                                                        read_first,
  input  logic                                                        read_sof,
  input  logic                                                        read_apply,
  input  logic                                                        read_tail,
  input  logic                                                        read_mark,
  input  logic [63:0]                                                 rb_data0,
  input  logic [63:0]                                                 rb_data1,
  input  logic [COEF_WIDTH*TAPS-1:0]                                  coef_staged,
  output logic [(SAMPLE_WIDTH+COEF_WIDTH+$clog2(TAPS))*8-1:0]         sum,        // y[8b + k] in slice k
  output logic                                                        sum_valid,
  output logic                                                        sum_sof,
  output logic                                                        sum_mark,
  output logic [(SAMPLE_WIDTH+COEF_WIDTH+$clog2(TAPS-1))*(TAPS-1)-1:0] tail
);

  localparam int LANES = 8;
  localparam int HISTORY = TAPS - 1;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(TAPS);
  localparam int LANE_DEPTH = 3;   // products, their reduction and the final sum
  localparam int DIGITS = COEF_WIDTH / 2;
  localparam int DIGIT_BITS = 3 * DIGITS;
  localparam int NEGATION_WIDTH = 2 * DIGITS - 1 + $clog2(TAPS);

  // Radix-4 digits of a coefficient, each as negative, two and one
  function automatic logic [DIGIT_BITS-1:0] recode(logic [COEF_WIDTH-1:0] coefficient);
    logic [COEF_WIDTH:0]   bits;
    logic [2:0]            triple;
    logic [DIGIT_BITS-1:0] recoded;
    bits = {coefficient, 1'b0};
    for (int r = 0; r < DIGITS; r++) begin
      triple = bits[2*r +: 3];
      recoded[3*r+2] = triple[2] & ~(triple[1] & triple[0]);
      recoded[3*r+1] = (triple == 3'b011) | (triple == 3'b100);
      recoded[3*r] = triple[1] ^ triple[0];
    end
    return recoded;
  endfunction

  // Ones missed by the negative digits of a recoded set, each at its digit's weight
  function automatic logic [NEGATION_WIDTH-1:0] negations(logic [DIGIT_BITS*TAPS-1:0] recoded);
    logic [NEGATION_WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int r = 0; r < DIGITS; r++) begin
        total = total + (NEGATION_WIDTH'(recoded[DIGIT_BITS*t+3*r+2]) << (2 * r));
      end
    end
    return total;
  endfunction

  // Offset of the inverted sign bits of all products' rows, negated
  function automatic logic [SUM_WIDTH-1:0] row_offset();
    logic [SUM_WIDTH-1:0] offset;
    offset = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int r = 0; r < DIGITS; r++) begin
        offset = offset - (SUM_WIDTH'(1) << (SAMPLE_WIDTH + 1 + 2 * r));
      end
    end
    return offset;
  endfunction

  localparam logic [COEF_WIDTH*TAPS-1:0] PASS_THROUGH = (COEF_WIDTH*TAPS)'(1024);
  localparam logic [SUM_WIDTH-1:0] OFFSET = row_offset();

  logic                            data_valid;
  logic                            data_first;
  logic                            data_sof;
  logic                            data_apply;
  logic                            data_tail;
  logic                            data_mark;
  logic                            beat_valid;
  logic                            beat_sof;
  logic                            beat_tail;
  logic                            beat_mark;
  logic [LANE_DEPTH-1:0]           valid_pipe;
  logic [LANE_DEPTH-1:0]           sof_pipe;
  logic [LANE_DEPTH-1:0]           mark_pipe;
  logic [SAMPLE_WIDTH-1:0]         current [LANES];     // beat b
  logic [SAMPLE_WIDTH-1:0]         history [HISTORY];   // last samples of beat b - 1, zero at beat 0
  logic [DIGIT_BITS*TAPS-1:0]      digits;
  logic [NEGATION_WIDTH-1:0]       negation;
  logic [SUM_WIDTH-1:0]            bias;
  logic                            coef_clk;
  logic [SAMPLE_WIDTH*HISTORY-1:0] tail_samples;

  // BEAT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_sof <= 1'b0;
      data_apply <= 1'b0;
      data_tail <= 1'b0;
      data_mark <= 1'b0;
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_tail <= 1'b0;
      beat_mark <= 1'b0;
      valid_pipe <= '0;
      sof_pipe <= '0;
      mark_pipe <= '0;
    end else begin
      data_valid <= read_valid;
      data_first <= read_first;
      data_sof <= read_sof;
      data_apply <= read_apply;
      data_tail <= read_tail;
      data_mark <= read_mark;
      beat_valid <= data_valid;
      beat_sof <= data_sof;
      beat_tail <= data_tail;
      beat_mark <= data_mark;
      valid_pipe <= {valid_pipe[LANE_DEPTH-2:0], beat_valid};
      sof_pipe <= {sof_pipe[LANE_DEPTH-2:0], beat_sof};
      mark_pipe <= {mark_pipe[LANE_DEPTH-2:0], beat_mark};
    end
  end

  assign sum_valid = valid_pipe[LANE_DEPTH-1];
  assign sum_sof = sof_pipe[LANE_DEPTH-1];
  assign sum_mark = mark_pipe[LANE_DEPTH-1];

  // SAMPLE REGISTERS
  // The reorder banks' read data goes straight into these.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      current[j] <= rb_data0[SAMPLE_WIDTH*j +: SAMPLE_WIDTH];
      current[j+4] <= rb_data1[SAMPLE_WIDTH*j +: SAMPLE_WIDTH];
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i] <= data_first ? '0 : current[LANES-HISTORY+i];
    end
  end

  // APPLIED COEFFICIENTS
  // The staged copy is recoded and taken as the first beat of a frame with apply enters
  // the sample registers, so the whole frame and its tail use one set.
  dmt_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (data_apply),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .gclk      (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_sync_n) begin
      for (int t = 0; t < TAPS; t++) begin
        digits[DIGIT_BITS*t +: DIGIT_BITS] <= recode(PASS_THROUGH[COEF_WIDTH*t +: COEF_WIDTH]);
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        digits[DIGIT_BITS*t +: DIGIT_BITS] <= recode(coef_staged[COEF_WIDTH*t +: COEF_WIDTH]);
      end
    end
  end

  // The lanes add the bias one stage after the products, so it follows the digits with
  // one cycle of delay.
  always_ff @(posedge clk) begin
    negation <= negations(digits);
  end

  // The ones of the negative digits lie below the offset's lowest bit, so the two only
  // need to be placed side by side.
  assign bias = OFFSET | SUM_WIDTH'(negation);

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SAMPLE_WIDTH*TAPS-1:0] window;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      if (k >= t) begin : g_current
        assign window[SAMPLE_WIDTH*t +: SAMPLE_WIDTH] = current[k-t];
      end else begin : g_history
        assign window[SAMPLE_WIDTH*t +: SAMPLE_WIDTH] = history[HISTORY+k-t];
      end
    end

    dmt_stitch_lane u_lane (
      .clk   (clk),
      .window(window),
      .digits(digits),
      .bias  (bias),
      .sum   (sum[SUM_WIDTH*k +: SUM_WIDTH])
    );
  end

  // TAIL
  // Beat 3 holds s[24] to s[31], which equal s[280] to s[287] that the tail needs.
  for (genvar i = 0; i < HISTORY; i++) begin : g_tail_sample
    assign tail_samples[SAMPLE_WIDTH*i +: SAMPLE_WIDTH] = current[LANES-HISTORY+i];
  end

  dmt_stitch_tail u_tail (
    .clk       (clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .start     (beat_tail),
    .samples   (tail_samples),
    .digits    (digits[DIGIT_BITS*TAPS-1:DIGIT_BITS]),
    .tail      (tail)
  );

endmodule
