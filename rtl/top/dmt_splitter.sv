// Bit stream splitter that hands each word to its engine's link.
module dmt_splitter (
  input  logic               clk,
  input  logic               rst_sync_n,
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
  output logic [7:0]         symbol_delivered,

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
  logic        word_valid;
  logic        ready;
  logic        synced;
  position_t   position [3];          // positions of the next three words
  logic [7:0]  word_write;
  logic        word_last;
  logic        take;
  logic [2:0]  words_held [8];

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

  function automatic logic [2:0] engine_of(position_t p);
    return {p.high, p.slot};
  endfunction

  // INPUT REGISTERS
  assign bs_ready = ready && handshake_rst_sync_n;

  always_ff @(posedge clk) begin
    word_data <= bs_data;
    word_sof <= bs_sof;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bs_valid && bs_ready;
    end
  end

  // WORD PLACEMENT
  assign take = word_valid && (synced || word_sof);
  assign word_last = is_last_word(position[0], wps_lo, wps_hi);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      word_write[e] = take && engine_of(position[0]) == 3'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      synced <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (take) begin
        synced <= 1'b1;
      end
      if (take && synced && word_sof && position[0] != pair_start(position[0].slot, wps_lo)) begin
        framing_error <= 1'b1;
      end else if (framing_clear) begin
        framing_error <= 1'b0;
      end
    end
  end

  // Words go in a fixed order, so the positions of the next three are kept ready to
  // take the place arithmetic off the path to bs_ready.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position[0] <= '0;
      position[1] <= '0;
      position[2] <= '0;
    end else if (take) begin
      position[0] <= position[1];
      position[1] <= position[2];
      position[2] <= advance(position[2], wps_lo, wps_hi);
    end else if (wps_state == WPS_LOAD) begin
      position[0] <= pair_start(position[0].slot, wps_lo_value);
    end else if (wps_state == WPS_REFRESH) begin
      position[1] <= advance(position[0], wps_lo, wps_hi);
    end else if (wps_state == WPS_FINISH) begin
      position[2] <= advance(position[1], wps_lo, wps_hi);
    end
  end

  // WORDS PER SYMBOL
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wps_state <= WPS_IDLE;
      wps_lo <= 3'd0;
      wps_hi <= 3'd0;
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
          wps_lo <= wps_lo_value > 3'd4 ? 3'd4 : wps_lo_value;
          wps_hi <= wps_hi_value > 3'd4 ? 3'd4 : wps_hi_value;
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
  // way. Drains are ignored, which only delays a word when a buffer is nearly full.
  position_t  next_a;
  position_t  next_b;
  logic [2:0] engine_0;
  logic [2:0] engine_a;
  logic [2:0] engine_b;
  logic [2:0] held_a;
  logic [2:0] held_b;
  logic       pending_a;
  logic       pending_b;
  logic       same_ab;
  logic       room_a;
  logic       room_b;
  logic       ready_next;

  assign next_a = word_valid ? position[1] : position[0];
  assign next_b = word_valid ? position[2] : position[1];
  assign engine_0 = engine_of(position[0]);
  assign engine_a = engine_of(next_a);
  assign engine_b = engine_of(next_b);
  assign held_a = words_held[engine_a];
  assign held_b = words_held[engine_b];
  assign pending_a = word_valid && engine_0 == engine_a;
  assign pending_b = word_valid && engine_0 == engine_b;
  assign same_ab = engine_a == engine_b;

  // words held plus words on their way must stay below four
  assign room_a = held_a < 3'd3 || (held_a == 3'd3 && !pending_a);
  assign room_b = held_b < 3'd2
               || (held_b == 3'd2 && !(pending_b && same_ab))
               || (held_b == 3'd3 && !pending_b && !same_ab);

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
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .scan_en          (scan_en),
      .word_data        (word_data),
      .word_write       (word_write[e]),
      .word_last        (word_last),
      .lnk_ready        (lnk_ready[e]),
      .lnk_data         (lnk_data[e]),
      .lnk_valid        (lnk_valid[e]),
      .lnk_last         (lnk_last[e]),
      .words_held       (words_held[e]),
      .symbol_delivered (symbol_delivered[e])
    );
  end

endmodule
