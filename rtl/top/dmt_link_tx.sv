// Four-word buffer and schedule registers of one engine, placed above its column.
module dmt_link_tx (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // words from the splitter
  input  logic [255:0] word_data,
  input  logic         word_write,
  input  logic         word_last,         // last word of its symbol
  output logic [3:1]   room,              // room[n]: n words free, counted as in words_held

  // link to the engine
  input  logic         lnk_ready,
  output logic [31:0]  lnk_data,
  output logic         lnk_valid,
  output logic         lnk_last,

  // schedule, from the scheduler to the engine
  input  logic         scheduled_start,
  input  logic         scheduled_skip,
  input  logic         scheduled_apply,
  output logic         sym_start,
  output logic         sym_skip,
  output logic         sym_apply,
  output logic         symbol_ready       // a complete symbol is delivered and not yet started
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  beat;
  logic [2:0]  words_held;                // 0 to 4, a word counts until its last beat is sent
  logic        sending;                   // words_held is not 0
  logic [31:0] bank_beat [4][8];
  logic [3:0]  bank_last;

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
  // A beat leaves the buffer whenever the output stage has no spare beat. That flag is a
  // register beside the engine, so the buffer's counters never wait for lnk_ready.
  logic        spare_valid;
  logic        send;
  logic        last_beat;
  logic [31:0] next_data;
  logic        next_last;

  assign send = sending && !spare_valid;
  assign last_beat = beat == 3'd7;
  assign next_data = bank_beat[read_pointer][beat];
  assign next_last = last_beat && bank_last[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat <= 3'd0;
      read_pointer <= 2'd0;
    end else if (send) begin
      beat <= beat + 3'd1;
      if (last_beat) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // OUTPUT STAGE
  // The link registers and one spare beat stand beside the engine's pins, and lnk_ready
  // reaches these flops alone. A beat sent while the engine holds off waits in the spare.
  logic        spare_clock;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        out_free;

  assign out_free = !lnk_valid || lnk_ready;

  // Every beat sent is also copied to the spare, which is read only when it holds one.
  dmt_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (send),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .gclk       (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= next_data;
    spare_last <= next_last;
  end

  always_ff @(posedge clk) begin
    if (out_free && spare_valid) begin
      lnk_data <= spare_data;
    end else if (out_free && send) begin
      lnk_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lnk_valid <= 1'b0;
      lnk_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      lnk_valid <= spare_valid || send;
      lnk_last <= spare_valid ? spare_last : next_last && send;
      spare_valid <= 1'b0;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  // OCCUPANCY
  // The count one up and one down, and their room flags, come from registers. The word
  // written by the splitter and the word that has sent its last beat arrive late and only
  // choose among them.
  function automatic logic [3:1] room_of(logic [2:0] held);
    return {held <= 3'd1, held <= 3'd2, held <= 3'd3};
  endfunction

  logic [2:0] held_down;
  logic [2:0] held_up;
  logic       word_done;

  assign held_down = words_held - 3'd1;
  assign held_up = words_held + 3'd1;
  assign word_done = send && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 2'd0;
      words_held <= 3'd0;
      sending <= 1'b0;
      room <= 3'b111;
    end else begin
      if (word_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (word_write && !word_done) begin
        words_held <= held_up;
        sending <= 1'b1;
        room <= room_of(held_up);
      end else if (word_done && !word_write) begin
        words_held <= held_down;
        sending <= held_down != 3'd0;
        room <= room_of(held_down);
      end
    end
  end

  // SCHEDULE REGISTERS
  // The scheduler's pulses are registered once more here, beside the engine's pins.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sym_start <= 1'b0;
      sym_skip <= 1'b0;
      sym_apply <= 1'b0;
    end else begin
      sym_start <= scheduled_start;
      sym_skip <= scheduled_skip;
      sym_apply <= scheduled_apply;
    end
  end

  // SYMBOLS HELD
  // Complete symbols delivered to the engine and not yet started. A start lowers the count
  // two cycles after the scheduler decided it, well before it looks at this engine again.
  logic [2:0] symbols_held;
  logic [2:0] symbols_kept;
  logic       delivered;

  assign symbols_kept = symbols_held - 3'(sym_start && !sym_skip);
  assign delivered = lnk_valid && lnk_ready && lnk_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      symbols_held <= 3'd0;
    end else if (delivered) begin
      symbols_held <= symbols_kept + 3'd1;
    end else begin
      symbols_held <= symbols_kept;
    end
  end

  assign symbol_ready = symbols_held != 3'd0;

  // A write into a full buffer would overwrite a word still being sent.
  assert property (@(posedge clk) disable iff (!rst_sync_n) word_write |-> words_held != 3'd4);

endmodule
