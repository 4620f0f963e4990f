// Bit stream splitter that hands each word to its engine's link.
module dmt_splitter (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic [3:0]         column_rst_sync_n,   // links of column k, reset beside them
  input  logic               handshake_rst_sync_n,
  input  logic               scan_en,

  // bit stream
  input  logic [255:0]       bs_data,
  input  logic               bs_valid,
  input  logic               bs_sof,
  output logic               bs_ready,

  // words per symbol, changed while stopped
  input  logic               wps_request,
  input  logic [2:0]         wps_lo_value,
  input  logic [2:0]         wps_hi_value,
  output logic               wps_done,
  output logic [2:0]         wps_lo,
  output logic [2:0]         wps_hi,

  // engine links, lo0 to lo3 then hi0 to hi3
  output logic [7:0][31:0]   lnk_data,
  output logic [7:0]         lnk_valid,
  output logic [7:0]         lnk_last,
  input  logic [7:0]         lnk_ready,

  // schedule, from the scheduler to the engines
  input  logic [7:0]         scheduled_start,
  input  logic [7:0]         scheduled_skip,
  input  logic [7:0]         scheduled_apply,
  output logic [7:0]         sym_start,
  output logic [7:0]         sym_skip,
  output logic [7:0]         sym_apply,
  output logic [7:0]         symbol_ready,

  // status
  input  logic               framing_clear,
  output logic               framing_error
);

  typedef struct packed {
    logic [1:0] slot;
    logic       high;
    logic [1:0] word;
  } position_t;

  typedef enum logic [2:0] {
    WPS_IDLE,
    WPS_DRAIN,
    WPS_LOAD,
    WPS_REFRESH,
    WPS_FINISH
  } wps_state_t;

  wps_state_t  wps_state;
  logic [255:0] word_data;
  logic        word_sof;
  logic        word_valid;            // a word to place, taken at or after the first bs_sof
  logic        word_synced;           // it came after a word with bs_sof
  logic        ready;
  logic        synced;                // a word with bs_sof has been taken
  position_t   position [3];          // positions of the next three words
  logic [7:0]  target [3];            // their engines, one-hot
  logic [2:0]  same;                  // engines equal: positions 0 and 1, 0 and 2, 1 and 2
  logic [7:0]  word_write;
  logic        word_last;             // position 0 is its symbol's last word
  logic [3:1]  room [8];

  // POSITION ORDER
  function automatic logic is_last_word(position_t p, logic [2:0] lo_words, logic [2:0] hi_words);
    logic [2:0] words;
    words = p.high ? hi_words : lo_words;
    return {1'b0, p.word} + 3'd1 >= words;
  endfunction

  function automatic position_t pair_start(logic [1:0] slot, logic [2:0] lo_words);
    position_t p;
    p.slot = slot;
    p.high = lo_words == 3'd0;
    p.word = 2'd0;
    return p;
  endfunction

  function automatic position_t advance(position_t p, logic [2:0] lo_words, logic [2:0] hi_words);
    position_t n;
    if (!is_last_word(p, lo_words, hi_words)) begin
      n = p;
      n.word = p.word + 2'd1;
    end else if (!p.high && hi_words != 3'd0) begin
      n = p;
      n.high = 1'b1;
      n.word = 2'd0;
    end else begin
      n = pair_start(p.slot + 2'd1, lo_words);
    end
    return n;
  endfunction

  function automatic logic [7:0] engine_of(position_t p);
    return 8'd1 << {p.high, p.slot};
  endfunction

  function automatic logic [2:0] clamp(logic [2:0] words);
    return words > 3'd4 ? 3'd4 : words;
  endfunction

  // INPUT REGISTERS
  assign bs_ready = ready && handshake_rst_sync_n;

  always_ff @(posedge clk) begin
    word_data <= bs_data;
    word_sof <= bs_sof;
  end

  // Words before the first bs_sof are dropped here, so that a word in the input register
  // is always placed.
  logic accept;

  assign accept = bs_valid && bs_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid <= 1'b0;
      word_synced <= 1'b0;
      synced <= 1'b0;
    end else begin
      word_valid <= accept && (synced || bs_sof);
      word_synced <= synced;
      if (accept && bs_sof) begin
        synced <= 1'b1;
      end
    end
  end

  // WORD PLACEMENT
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      word_write[e] = word_valid && target[0][e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      framing_error <= 1'b0;
    end else begin
      if (word_valid && word_synced && word_sof && position[0] != pair_start(position[0].slot, wps_lo)) begin
        framing_error <= 1'b1;
      end else if (framing_clear) begin
        framing_error <= 1'b0;
      end
    end
  end

  // Words go in a fixed order, so the positions of the next three are kept ready to
  // take the place arithmetic off the path to bs_ready. Their engines, and whether they
  // share one, are registered with them, so that every engine's link and the ready
  // decision see plain flops.
  position_t  position_next [3];
  logic [2:0] wps_lo_next;
  logic [2:0] wps_hi_next;

  always_comb begin
    position_next = position;
    if (word_valid) begin
      position_next[0] = position[1];
      position_next[1] = position[2];
      position_next[2] = advance(position[2], wps_lo, wps_hi);
    end else if (wps_state == WPS_LOAD) begin
      position_next[0] = pair_start(position[0].slot, wps_lo_value);
    end else if (wps_state == WPS_REFRESH) begin
      position_next[1] = advance(position[0], wps_lo, wps_hi);
    end else if (wps_state == WPS_FINISH) begin
      position_next[2] = advance(position[1], wps_lo, wps_hi);
    end
  end

  assign wps_lo_next = wps_state == WPS_LOAD ? clamp(wps_lo_value) : wps_lo;
  assign wps_hi_next = wps_state == WPS_LOAD ? clamp(wps_hi_value) : wps_hi;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 3; i++) begin
        position[i] <= '0;
        target[i] <= 8'd1;
      end
      same <= 3'b111;
      word_last <= 1'b1;
      wps_lo <= 3'd0;
      wps_hi <= 3'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        position[i] <= position_next[i];
        target[i] <= engine_of(position_next[i]);
      end
      same[0] <= {position_next[0].high, position_next[0].slot} == {position_next[1].high, position_next[1].slot};
      same[1] <= {position_next[0].high, position_next[0].slot} == {position_next[2].high, position_next[2].slot};
      same[2] <= {position_next[1].high, position_next[1].slot} == {position_next[2].high, position_next[2].slot};
      word_last <= is_last_word(position_next[0], wps_lo_next, wps_hi_next);
      wps_lo <= wps_lo_next;
      wps_hi <= wps_hi_next;
    end
  end

  // WORDS PER SYMBOL
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wps_state <= WPS_IDLE;
    end else begin
      case (wps_state)
        WPS_IDLE: begin
          if (wps_request) begin
            wps_state <= WPS_DRAIN;
          end
        end
        WPS_DRAIN: begin
          if (!ready && !word_valid) begin
            wps_state <= WPS_LOAD;
          end
        end
        WPS_LOAD: begin
          wps_state <= WPS_REFRESH;
        end
        WPS_REFRESH: begin
          wps_state <= WPS_FINISH;
        end
        default: begin
          wps_state <= WPS_IDLE;
        end
      endcase
    end
  end

  assign wps_done = wps_state == WPS_FINISH;

  // READY
  // bs_ready is a register, so it must promise room for a word taken in the next cycle
  // while the word in the input register and one taken in this cycle are still on their
  // way. Drains are ignored, which only delays a word when a buffer is nearly full. The
  // next word's engine is a, and the one after is b. A word on its way to the same engine
  // needs one more free word there, and each link registers whether it has one, two or
  // three.
  logic [7:0] engine_a;
  logic [7:0] engine_b;
  logic       pending_a;              // the word in the input register goes where a goes
  logic [1:0] ahead_b;                // words on their way to b's engine
  logic [7:0] room_a_of;
  logic [7:0] room_b_of;
  logic       room_a;
  logic       room_b;
  logic       ready_next;

  assign engine_a = word_valid ? target[1] : target[0];
  assign engine_b = word_valid ? target[2] : target[1];
  assign pending_a = word_valid && same[0];
  assign ahead_b = word_valid ? 2'(same[1]) + 2'(same[2]) : 2'(same[0]);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      room_a_of[e] = pending_a ? room[e][2] : room[e][1];
      case (ahead_b)
        2'd0: room_b_of[e] = room[e][1];
        2'd1: room_b_of[e] = room[e][2];
        default: room_b_of[e] = room[e][3];
      endcase
    end
  end

  assign room_a = |(engine_a & room_a_of);
  assign room_b = |(engine_b & room_b_of);

  // Before the first bs_sof every buffer is empty, and at most three words can land.
  assign ready_next = wps_state == WPS_IDLE
                   && !wps_request
                   && (wps_lo != 3'd0 || wps_hi != 3'd0)
                   && (!synced || (room_a && (!ready || room_b)));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // ENGINE LINKS
  for (genvar e = 0; e < 8; e++) begin : g_link
    dmt_link_tx u_link (
      .clk             (clk),
      .rst_sync_n      (column_rst_sync_n[e % 4]),
      .scan_en         (scan_en),
      .word_data       (word_data),
      .word_write      (word_write[e]),
      .word_last       (word_last),
      .room            (room[e]),
      .lnk_ready       (lnk_ready[e]),
      .lnk_data        (lnk_data[e]),
      .lnk_valid       (lnk_valid[e]),
      .lnk_last        (lnk_last[e]),
      .scheduled_start (scheduled_start[e]),
      .scheduled_skip  (scheduled_skip[e]),
      .scheduled_apply (scheduled_apply[e]),
      .sym_start       (sym_start[e]),
      .sym_skip        (sym_skip[e]),
      .sym_apply       (sym_apply[e]),
      .symbol_ready    (symbol_ready[e])
    );
  end

endmodule
