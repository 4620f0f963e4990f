// Four-word buffer of one engine, sent as 32-bit link beats.
module dmt_link_tx (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [255:0] word_data,
  input  logic         word_write,
  input  logic         word_last,         // last word of its symbol
  input  logic         lnk_ready,
  output logic [31:0]  lnk_data,
  output logic         lnk_valid,
  output logic         lnk_last,
  output logic [2:0]   words_held,        // 0 to 4, a word counts until its last beat has left
  output logic         symbol_delivered   // last beat of a symbol taken by the engine
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  beat;
  logic [31:0] bank_beat [4][8];
  logic [3:0]  bank_last;
  logic        load;
  logic        word_done;

  // WORD BANKS
  for (genvar w = 0; w < 4; w++) begin : g_bank
    logic         gated_clock;
    logic [255:0] word;
    logic         last;

    dmt_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (word_write && write_pointer == w),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .gclk       (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= word_data;
      last <= word_last;
    end

    for (genvar b = 0; b < 8; b++) begin : g_beat
      assign bank_beat[w][b] = word[32*b +: 32];
    end
    assign bank_last[w] = last;
  end

  // BEAT SELECTION
  assign load = !lnk_valid || lnk_ready;
  assign word_done = load && words_held != 3'd0 && beat == 3'd7;

  always_ff @(posedge clk) begin
    if (load && words_held != 3'd0) begin
      lnk_data <= bank_beat[read_pointer][beat];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lnk_valid <= 1'b0;
      lnk_last <= 1'b0;
      beat <= 3'd0;
      read_pointer <= 2'd0;
    end else if (load) begin
      lnk_valid <= words_held != 3'd0;
      lnk_last <= word_done && bank_last[read_pointer];
      if (words_held != 3'd0) begin
        beat <= beat + 3'd1;
      end
      if (word_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 2'd0;
      words_held <= 3'd0;
    end else begin
      if (word_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      words_held <= words_held + 3'(word_write) - 3'(word_done);
    end
  end

  assign symbol_delivered = lnk_valid && lnk_ready && lnk_last;

  // A write into a full buffer would overwrite a word still being sent.
  assert property (@(posedge clk) disable iff (!rst_sync_n) word_write |-> words_held != 3'd4);

endmodule
