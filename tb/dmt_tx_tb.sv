// Self-checking testbench of the whole lane against the reference model's vectors.
module dmt_tx_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_pkg::*;

  // VECTOR IDENTIFIERS, AS IN tests/cases/generate.py
  localparam int T_TOP_LO = 8;
  localparam int T_TOP_HI = 9;
  localparam int T_TOP_MAX_LO = 10;
  localparam int T_TOP_MAX_HI = 11;
  localparam int T_TOP_LO_4 = 12;
  localparam int T_TOP_HI_4 = 13;
  localparam int C_PASS = 0;
  localparam int C_A = 1;
  localparam int C_B = 2;
  localparam int C_INVERSE = 5;
  localparam int P_TOP_LO = 32;
  localparam int P_TOP_HI = 48;
  localparam int P_TOP_MAX_LO = 64;
  localparam int P_TOP_MAX_HI = 80;
  localparam int P_TOP_LO_4 = 96;
  localparam int P_TOP_HI_4 = 104;

  localparam int TABLE_SETS = 16;
  localparam int COEF_SETS = 8;
  localparam int PAYLOADS = 128;
  localparam int CASES = 400;
  localparam int EXPECT_LINES = 37;
  localparam int PAYLOAD_LINES = 33;
  localparam int TYPICAL_BITS = 750;

  // STREAMS: payloads of pair j are base + j mod length
  localparam int S_TYP = 0;
  localparam int S_MAX = 1;
  localparam int S_FOUR = 2;
  localparam int S_HI_ONLY = 3;
  localparam int S_LO_ONLY = 4;
  localparam int S_LONG_LO = 5;    // a word of zeros more than the low loading asks for
  localparam int STREAM_LO [6] = '{P_TOP_LO, P_TOP_MAX_LO, P_TOP_LO_4, -1, P_TOP_LO, P_TOP_LO};
  localparam int STREAM_HI [6] = '{P_TOP_HI, P_TOP_MAX_HI, P_TOP_HI_4, P_TOP_HI, -1, P_TOP_HI};
  localparam int STREAM_LENGTH [6] = '{16, 16, 8, 16, 16, 16};
  localparam int STREAM_TABLE_LO [6] = '{T_TOP_LO, T_TOP_MAX_LO, T_TOP_LO_4, T_TOP_LO, T_TOP_LO,
                                         T_TOP_LO};
  localparam int STREAM_TABLE_HI [6] = '{T_TOP_HI, T_TOP_MAX_HI, T_TOP_HI_4, T_TOP_HI, T_TOP_HI,
                                         T_TOP_HI};
  localparam int STREAM_WPS_LO [6] = '{3, 4, 4, 0, 3, 4};
  localparam int STREAM_WPS_HI [6] = '{3, 4, 4, 3, 0, 3};

  // RING POSITIONS AND REGISTERS
  localparam int TOP = 0;
  localparam int LO0 = 1;
  localparam int HI0 = 5;
  localparam int HI3 = 8;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] WPS = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] CLIPS = 8'h03;
  localparam logic [7:0] INFO = 8'h04;
  localparam logic [7:0] COEF0 = 8'h00;
  localparam logic [7:0] TAB_ADDR = 8'h10;
  localparam logic [7:0] TAB_DATA0 = 8'h11;
  localparam logic [7:0] TAB_DATA1 = 8'h12;
  localparam logic [7:0] TAB_CMD = 8'h13;
  localparam logic [7:0] ENGINE_STATUS = 8'h20;
  localparam logic [7:0] ENGINE_INFO = 8'h21;
  localparam logic [15:0] START = 16'd1;
  localparam logic [15:0] STOP = 16'd2;
  localparam logic [15:0] APPLY = 16'd3;
  localparam logic [15:0] CLEAR_CLIPS = 16'd4;

  localparam int FRAME = 36;
  localparam int SLOT_SPACING = 9;
  localparam realtime DRIVE = 50ps;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 1'b0;     // scan_clk follows clk
  longint cycle = 0;
  longint ring_cycle = 0;
  real period_ns;
  string test;
  bit trace = 1'b0;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    high = period_ns * 0.5ns;
    low = period_ns * 1ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      scan_clk = scan_clock_on;
      cycle = cycle + 1;
      #(high);
      clk = 1'b0;
      scan_clk = 1'b0;
    end
  end

  initial begin
    #1.713ns;
    forever begin
      ring_cycle = ring_cycle + 1;
      ring_clk = 1'b1;
      #2.5ns;
      ring_clk = 1'b0;
      #2.5ns;
    end
  end

  // DESIGN
  logic [8:0] ring_in;
  logic [8:0] ring_out;
  logic [255:0] bs_data = '0;
  logic bs_valid = 1'b0;
  logic bs_sof = 1'b0;
  logic bs_ready;
  logic [255:0] dac_a;
  logic [255:0] dac_b;
  logic [3:0] dac_sof;
  logic dac_valid;
  logic [22:0] scan_out;

  dmt_tx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk  (scan_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (23'd0),
    .scan_out  (scan_out),
    .bs_data   (bs_data),
    .bs_valid  (bs_valid),
    .bs_sof    (bs_sof),
    .bs_ready  (bs_ready),
    .dac_a     (dac_a),
    .dac_b     (dac_b),
    .dac_sof   (dac_sof),
    .dac_valid (dac_valid)
  );

  // The host runs on the clock that the top's mux puts on the ring tree.
  logic host_clk;

  assign host_clk = test_mode ? scan_clk : ring_clk;

  dmt_ring_host #(.NODES(9)) host (
    .ring_clk(host_clk),
    .ring_in (ring_in),
    .ring_out(ring_out)
  );

  // VECTORS
  logic [22:0] table_mem [TABLE_SETS * 128];
  logic [11:0] coef_mem [COEF_SETS * 8];
  logic [31:0] payload_mem [PAYLOADS * PAYLOAD_LINES];
  logic [39:0] case_mem [CASES];
  logic [79:0] expect_mem [CASES * EXPECT_LINES];
  int case_of [longint];

  initial begin
    longint key;
    $readmemh("tests/cases/tables.hex", table_mem);
    $readmemh("tests/cases/coefs.hex", coef_mem);
    $readmemh("tests/cases/payloads.hex", payload_mem);
    $readmemh("tests/cases/cases.hex", case_mem);
    $readmemh("tests/cases/expect.hex", expect_mem);
    for (int index = 0; index < CASES && case_mem[index][39:36] === 4'h1; index++) begin
      key = case_key(case_mem[index][15:0], case_mem[index][23:16], case_mem[index][31:24]);
      if (!case_of.exists(key)) case_of[key] = index;
    end
  end

  function automatic longint case_key(input int payload, input int table_set, input int coef);
    return longint'(payload) * 65536 + table_set * 256 + coef;
  endfunction

  function automatic int find_case(input int payload, input int table_set, input int coef);
    longint key;
    if (payload < 0) return -1;
    key = case_key(payload, table_set, coef);
    if (!case_of.exists(key)) begin
      fail($sformatf("no vector for payload %0d, table %0d, coefficients %0d", payload,
                     table_set, coef));
      return -1;
    end
    return case_of[key];
  endfunction

  function automatic int sample_of(input int index, input int beat, input int position);
    if (index < 0) return 0;
    return int'($signed(expect_mem[index * EXPECT_LINES + beat][10 * position +: 10]));
  endfunction

  // VERDICT
  int errors = 0;

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 20) finish();
  endfunction

  function automatic void finish();
    int total;
    total = errors + host.errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, total);
    $finish;
  endfunction

  // ENCODER
  // Pairs are numbered over the whole run; words go in order, lo symbol first.
  int stream = S_TYP;
  bit enc_on = 1'b0;
  bit enc_pause = 1'b0;          // stop sending at the next pair boundary
  int enc_stop_slot = -1;        // with enc_pause, stop only before a pair of this slot
  longint enc_gap_until = -1;    // bs_valid low until this edge
  int enc_pair = 0;
  int enc_word = 0;
  int bad_sof_pair = -1;         // this pair's bs_sof comes on its second word
  int pair_stream [int];
  int pair_lo [int];
  int pair_hi [int];
  longint pair_done [int];       // edge at which a pair's last word was taken
  int epoch_first = -1;          // first pair taken after the last reset, at slot 0
  longint words_taken = 0;
  longint rise_edge = -100;

  function automatic int words_per_pair(input int s);
    return STREAM_WPS_LO[s] + STREAM_WPS_HI[s];
  endfunction

  function automatic logic [255:0] word_of(input int s, input int pair, input int word);
    int payload;
    int offset;
    logic [255:0] value;
    if (word < STREAM_WPS_LO[s]) begin
      payload = STREAM_LO[s] + pair % STREAM_LENGTH[s];
      offset = word;
    end else begin
      payload = STREAM_HI[s] + pair % STREAM_LENGTH[s];
      offset = word - STREAM_WPS_LO[s];
    end
    for (int beat = 0; beat < 8; beat++)
      value[32 * beat +: 32] = payload_mem[payload * PAYLOAD_LINES + 1 + 8 * offset + beat];
    return value;
  endfunction

  function automatic int payload_of(input int base, input int pair);
    return base < 0 ? -1 : base + pair % STREAM_LENGTH[stream];
  endfunction

  function automatic void present();
    bs_data = word_of(stream, enc_pair, enc_word);
    bs_sof = (enc_pair == bad_sof_pair) ? (enc_word == 1) : (enc_word == 0);
    bs_valid = 1'b1;
  endfunction

  function automatic bit slot_is(input int pair, input int slot);
    return epoch_first >= 0 && (pair - epoch_first) % 4 == slot;
  endfunction

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      if (rst_n !== 1'b1 || cycle <= rise_edge + 2) begin
        if (bs_ready !== 1'b0) fail("bs_ready high while rst_n is asserted or just released");
      end
      taken = (bs_valid === 1'b1 && bs_ready === 1'b1);
      if (taken) begin
        words_taken = words_taken + 1;
        if (enc_word == 0) begin
          pair_stream[enc_pair] = stream;
          pair_lo[enc_pair] = payload_of(STREAM_LO[stream], enc_pair);
          pair_hi[enc_pair] = payload_of(STREAM_HI[stream], enc_pair);
          if (epoch_first < 0 && bs_sof === 1'b1) epoch_first = enc_pair;
        end
        enc_word = enc_word + 1;
        if (enc_word == words_per_pair(stream)) begin
          pair_done[enc_pair] = cycle;
          enc_pair = enc_pair + 1;
          enc_word = 0;
        end
      end
      #(DRIVE);
      if (bs_valid === 1'b1 && !taken) begin
        // held until taken
      end else if (!enc_on || cycle < enc_gap_until || (enc_word == 0 && enc_pause
                   && (enc_stop_slot < 0 || slot_is(enc_pair, enc_stop_slot)))) begin
        bs_valid = 1'b0;
        bs_sof = 1'b0;
      end else begin
        present();
      end
    end
  end

  // DAC CHECKER
  typedef struct {
    bit zero;
    int pair;
    int set;
    int case_lo;
    int case_hi;
  } candidate_t;

  bit checking = 1'b0;
  bit allow_zero = 1'b0;          // an underrun may happen now
  bit expect_continuous = 1'b0;   // every slot time carries a symbol
  bit gap_seen = 1'b0;
  bit subband_on [2] = '{1'b1, 1'b1};
  int next_pair = -1;
  int next_slot = 0;
  int expect_slot = 0;
  int zero_left = 0;
  int cur_set = C_PASS;
  int alt_set = -1;               // staged set that an apply round may switch to
  longint last_slot0_edge = -1;
  longint last_old_edge = -1;     // last real symbol decided on the old set
  longint last_sof_edge = -1;
  longint phase = -1;
  longint clipped = 0;
  int real_out = 0;
  int zero_rounds = 0;
  longint sof_count = 0;

  bit in_window [4];
  int beat [4];
  candidate_t cands [4][3];
  bit [2:0] alive [4];
  bit decided [4];
  bit reported [4];
  longint sof_edge [4];
  int tail_lo [4][4];
  int tail_hi [4][4];

  function automatic int clip8(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  // Expected lanes of one slot's beat for one candidate, with the tails of the slot before.
  function automatic void lanes(input candidate_t c, input int slot, input int at,
                                output logic [63:0] lane_a, output logic [63:0] lane_b,
                                output int clips);
    int low;
    int high;
    clips = 0;
    for (int position = 0; position < 8; position++) begin
      low = c.zero ? 0 : sample_of(c.case_lo, at, position);
      high = c.zero ? 0 : sample_of(c.case_hi, at, position);
      if (at == 0 && position < TAPS - 1) begin
        low = low + tail_lo[slot][position];
        high = high + tail_hi[slot][position];
      end
      lane_a[8 * position +: 8] = 8'(clip8(low + high));
      lane_b[8 * position +: 8] = 8'(clip8(low - high));
      clips = clips + (clip8(low + high) != low + high) + (clip8(low - high) != low - high);
    end
  endfunction

  function automatic candidate_t real_candidate(input int pair, input int set);
    candidate_t c;
    int s;
    c.zero = 1'b0;
    c.pair = pair;
    c.set = set;
    s = pair_stream[pair];
    c.case_lo = subband_on[0] ? find_case(pair_lo[pair], STREAM_TABLE_LO[s], set) : -1;
    c.case_hi = subband_on[1] ? find_case(pair_hi[pair], STREAM_TABLE_HI[s], set) : -1;
    return c;
  endfunction

  function automatic int first_alive(input int slot);
    for (int index = 0; index < 3; index++) if (alive[slot][index]) return index;
    return 0;
  endfunction

  // Slot k's symbol starts: the tails come from slot k-1's symbol 9 cycles earlier, if any.
  function automatic void open_window(input int slot);
    int earlier;
    candidate_t c;
    earlier = (slot + 3) % 4;
    for (int position = 0; position < 4; position++) begin
      tail_lo[slot][position] = 0;
      tail_hi[slot][position] = 0;
    end
    if (sof_edge[earlier] == cycle - SLOT_SPACING) begin
      c = cands[earlier][first_alive(earlier)];
      if (!c.zero) begin
        for (int position = 0; position < TAPS - 1; position++) begin
          tail_lo[slot][position] = sample_of(c.case_lo, 36, position);
          tail_hi[slot][position] = sample_of(c.case_hi, 36, position);
        end
      end
    end
    if (slot == 0) last_slot0_edge = cycle;
    if (slot != expect_slot)
      fail($sformatf("dac_sof in slot %0d, slot %0d expected", slot, expect_slot));
    if (slot != 0 && sof_edge[earlier] != cycle - SLOT_SPACING)
      fail($sformatf("dac_sof in slot %0d without slot %0d nine cycles earlier", slot, earlier));
    if (phase < 0) phase = (cycle - SLOT_SPACING * slot) % FRAME;
    else if ((cycle - SLOT_SPACING * slot) % FRAME != phase)
      fail($sformatf("dac_sof in slot %0d off the schedule's phase", slot));
    expect_slot = (slot + 1) % 4;
    sof_edge[slot] = cycle;
    last_sof_edge = cycle;
    sof_count = sof_count + 1;
    in_window[slot] = 1'b1;
    beat[slot] = 0;
    decided[slot] = 1'b0;
    reported[slot] = 1'b0;
    alive[slot] = 3'b000;
    c.zero = 1'b1;
    c.pair = -1;
    c.set = cur_set;
    c.case_lo = -1;
    c.case_hi = -1;
    cands[slot][2] = c;
    if (zero_left > 0) begin
      alive[slot][2] = 1'b1;
    end else begin
      if (slot == next_slot && next_pair >= 0 && pair_done.exists(next_pair)) begin
        cands[slot][0] = real_candidate(next_pair, cur_set);
        alive[slot][0] = 1'b1;
        if (alt_set >= 0) begin
          cands[slot][1] = real_candidate(next_pair, alt_set);
          alive[slot][1] = 1'b1;
        end
      end
      if (allow_zero || alive[slot] == 0) alive[slot][2] = 1'b1;
    end
  endfunction

  function automatic void decide(input int slot);
    candidate_t c;
    c = cands[slot][first_alive(slot)];
    decided[slot] = 1'b1;
    if (c.zero) begin
      if (zero_left > 0) begin
        zero_left = zero_left - 1;
      end else begin
        zero_rounds = zero_rounds + 1;
        zero_left = 3;
        if (!allow_zero) fail($sformatf("zero round from slot %0d, with no gap to cause it", slot));
        if (trace) $display("TRACE %0d zero round from slot %0d", cycle, slot);
      end
    end else begin
      real_out = real_out + 1;
      next_pair = next_pair + 1;
      next_slot = (slot + 1) % 4;
    end
  endfunction

  // A real symbol on the staged set commits the switch, which must begin at a slot 0 time.
  function automatic void settle_set(input int slot);
    if (alive[slot][0] && !alive[slot][1]) begin
      last_old_edge = sof_edge[slot];
    end else if (alive[slot][1] && !alive[slot][0]) begin
      if (last_old_edge >= last_slot0_edge)
        fail($sformatf("coefficients switched in slot %0d, not from slot 0 of a round", slot));
      if (trace) $display("TRACE %0d switch to set %0d in slot %0d", cycle, alt_set, slot);
      cur_set = alt_set;
      alt_set = -1;
    end
  endfunction

  function automatic void check_slot(input int slot, input logic [63:0] seen_a,
                                     input logic [63:0] seen_b);
    logic [63:0] want_a;
    logic [63:0] want_b;
    int clips;
    candidate_t c;
    bit [2:0] was_alive;
    was_alive = alive[slot];
    for (int index = 0; index < 3; index++) begin
      if (alive[slot][index]) begin
        lanes(cands[slot][index], slot, beat[slot], want_a, want_b, clips);
        if (seen_a !== want_a || seen_b !== want_b) alive[slot][index] = 1'b0;
      end
    end
    if (alive[slot] == 0) begin
      if (!reported[slot]) begin
        reported[slot] = 1'b1;
        lanes(cands[slot][first_alive_of(was_alive)], slot, beat[slot], want_a, want_b, clips);
        c = cands[slot][first_alive_of(was_alive)];
        fail($sformatf("slot %0d beat %0d (%s pair %0d, set %0d): lanes %h %h, expected %h %h",
                       slot, beat[slot], c.zero ? "zero" : "real", c.pair, c.set,
                       seen_a, seen_b, want_a, want_b));
      end
      alive[slot] = was_alive & ~(was_alive - 1);
    end
    lanes(cands[slot][first_alive(slot)], slot, beat[slot], want_a, want_b, clips);
    clipped = clipped + clips;
    if (!decided[slot]) begin
      if (alive[slot][2] && alive[slot][1:0] != 0) alive[slot][2] = 1'b0;
      decide(slot);
    end
    if (alt_set >= 0) settle_set(slot);
    beat[slot] = beat[slot] + 1;
    if (beat[slot] == FRAME) in_window[slot] = 1'b0;
  endfunction

  function automatic int first_alive_of(input bit [2:0] mask);
    for (int index = 0; index < 3; index++) if (mask[index]) return index;
    return 0;
  endfunction

  always @(posedge clk) begin
    bit active;
    if (checking) begin
      if (!$onehot0(dac_sof) || $isunknown(dac_sof)) fail($sformatf("dac_sof is %b", dac_sof));
      if (last_sof_edge >= 0 && cycle == last_sof_edge + SLOT_SPACING && dac_sof === 4'b0000) begin
        gap_seen = 1'b1;
        if (expect_continuous) fail("a slot time passed without a symbol");
      end
      active = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (dac_sof[slot] === 1'b1) begin
          if (in_window[slot]) fail($sformatf("dac_sof in slot %0d inside a symbol", slot));
          open_window(slot);
        end
        if (in_window[slot]) begin
          active = 1'b1;
          check_slot(slot, dac_a[64 * slot +: 64], dac_b[64 * slot +: 64]);
        end else if (dac_a[64 * slot +: 64] !== '0 || dac_b[64 * slot +: 64] !== '0) begin
          fail($sformatf("slot %0d lanes %h %h outside a symbol", slot, dac_a[64 * slot +: 64],
                         dac_b[64 * slot +: 64]));
        end
      end
      if (dac_valid !== active) fail($sformatf("dac_valid is %b", dac_valid));
    end
  end

  // A reset of the main domain drops everything in flight.
  function automatic void forget_lane();
    for (int slot = 0; slot < 4; slot++) begin
      in_window[slot] = 1'b0;
      sof_edge[slot] = -100;
    end
    next_pair = -1;
    next_slot = 0;
    expect_slot = 0;
    zero_left = 0;
    cur_set = C_PASS;
    alt_set = -1;
    last_slot0_edge = -1;
    last_old_edge = -1;
    last_sof_edge = -1;
    phase = -1;
    epoch_first = -1;
    expect_continuous = 1'b0;
  endfunction

  // The first pair taken after a reset plays first, at slot 0.
  always @(posedge clk) begin
    if (next_pair < 0 && epoch_first >= 0) next_pair = epoch_first;
  end

  // RING ACCESS
  task automatic read_top(input logic [7:0] address, output logic [15:0] data);
    host.read(TOP, address, data);
  endtask

  task automatic expect_top(input logic [7:0] address, input logic [15:0] mask,
                            input logic [15:0] value, input string what);
    host.expect_read(TOP, address, mask, value, what);
  endtask

  task automatic wait_command_idle();
    logic [15:0] data;
    for (int poll = 0; poll < 40; poll++) begin
      read_top(CONTROL, data);
      if (data[2] === 1'b0) return;
    end
    fail("CONTROL command busy does not clear");
  endtask

  task automatic wait_apply_done();
    logic [15:0] data;
    for (int poll = 0; poll < 60; poll++) begin
      read_top(CONTROL, data);
      if (data[1] === 1'b0) return;
    end
    fail("CONTROL apply busy does not clear");
  endtask

  // Commands go one at a time, each after the last has landed.
  task automatic command(input logic [15:0] value);
    wait_command_idle();
    host.write(TOP, CONTROL, value);
    if (value != APPLY) wait_command_idle();
  endtask

  task automatic set_wps(input int low, input int high);
    wait_command_idle();
    host.write(TOP, WPS, 16'(low) | (16'(high) << 4));
    wait_command_idle();
  endtask

  task automatic broadcast(input logic [7:0] address, input logic [15:0] data);
    logic [3:0] op;
    logic [15:0] back;
    host.transfer(4'd5, 4'd1, address, data, op, back);
    if (op !== 4'd9) fail($sformatf("write to all engines came back as opcode %0d", op));
  endtask

  task automatic write_coefs(input int set);
    int frames [$];
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;
    for (int tap = 0; tap < TAPS; tap++) begin
      frames.push_back(0);
      host.post(4'd5, 4'd1, COEF0 + 8'(tap), 16'(coef_mem[set * 8 + tap]), frames[tap]);
    end
    foreach (frames[tap]) begin
      host.collect(frames[tap], op, field, data, came_back);
      if (op !== 4'd9) fail($sformatf("COEF%0d write to all engines came back as %0d", tap, op));
    end
  endtask

  task automatic apply();
    command(APPLY);
    wait_apply_done();
  endtask

  // The lane may switch to the staged set only once the apply has reached the top node.
  task automatic apply_staged(input int set);
    command(APPLY);
    alt_set = set;
    wait_apply_done();
  endtask

  // ENGINE STATUS
  task automatic expect_engines(input logic [15:0] low, input logic [15:0] high,
                                input string what);
    for (int hop = LO0; hop <= HI3; hop++)
      host.expect_read(hop, ENGINE_STATUS, 16'hffff, hop < HI0 ? low : high,
                       $sformatf("%s: STATUS of node %0d", what, hop));
  endtask

  // A clear written to all low engines at once, then each flag seen to fall.
  task automatic clear_low_engines(input logic [15:0] bits, input string what);
    logic [3:0] op;
    logic [15:0] data;
    host.transfer(4'd3, 4'(LO0), ENGINE_STATUS, bits, op, data);
    if (op !== 4'd9)
      fail($sformatf("%s: clear of the low engines came back as opcode %0d", what, op));
    for (int hop = LO0; hop < HI0; hop++) begin
      for (int poll = 0; poll < 20; poll++) begin
        host.read(hop, ENGINE_STATUS, data);
        if ((data & bits) == 0) break;
        if (poll == 19)
          fail($sformatf("%s: STATUS bits %h of node %0d do not clear", what, bits, hop));
      end
    end
  endtask

  localparam logic [3:0] BEYOND_OPS [4] = '{4'd1, 4'd2, 4'd3, 4'd5};

  // Spans of four and eight nodes from every position. Exactly the nodes covered take the
  // write, and the frame comes back as done or as a span continue with the count left over.
  task automatic span_sweep();
    logic [15:0] held [HI3 + 1];
    int reads [HI3 + 1];
    int beyond [4][16];
    int frame_number;
    int last;
    logic [15:0] value;
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;
    for (int hop = LO0; hop <= HI3; hop++) held[hop] = 16'h0000;
    for (int size = 4; size <= 8; size += 4) begin
      for (int first = TOP; first <= HI3; first++) begin
        value = 16'h1000 | 16'(size << 4) | 16'(first);
        last = first + size - 1;
        host.post(size == 4 ? 4'd3 : 4'd5, 4'(first), TAB_DATA0, value, frame_number);
        for (int hop = LO0; hop <= HI3; hop++) begin
          if (hop >= first && hop <= last) held[hop] = value;
          host.post(4'd2, 4'(hop), TAB_DATA0, 16'h0000, reads[hop]);
        end
        host.collect(frame_number, op, field, data, came_back);
        if (last <= HI3 ? (op !== 4'd9 || field !== 4'd0)
                        : (op !== 4'd4 || field !== 4'(last - HI3 - 1)))
          fail($sformatf("span of %0d nodes from node %0d came back as %0d/%0d", size, first, op,
                         field));
        for (int hop = LO0; hop <= HI3; hop++) begin
          host.collect(reads[hop], op, field, data, came_back);
          if (data !== held[hop])
            fail($sformatf("span of %0d from node %0d: node %0d TAB_DATA0 reads %h, not %h", size,
                           first, hop, data, held[hop]));
        end
      end
    end

    // Frames addressed past hi3 pass every node with their hop counted down by nine, and no
    // node takes them.
    foreach (BEYOND_OPS[index]) begin
      for (int hop = HI3 + 1; hop < 16; hop++)
        host.post(BEYOND_OPS[index], 4'(hop), TAB_DATA0, 16'h0abc, beyond[index][hop]);
    end
    foreach (BEYOND_OPS[index]) begin
      for (int hop = HI3 + 1; hop < 16; hop++) begin
        host.collect(beyond[index][hop], op, field, data, came_back);
        if (op !== BEYOND_OPS[index] || field !== 4'(hop - HI3 - 1) || data !== 16'h0abc)
          fail($sformatf("opcode %0d at hop %0d came back as %0d/%0d data %h", BEYOND_OPS[index],
                         hop, op, field, data));
      end
    end
    for (int hop = LO0; hop <= HI3; hop++)
      host.expect_read(hop, TAB_DATA0, 16'hffff, held[hop],
                       $sformatf("TAB_DATA0 of node %0d after frames past the ring", hop));
  endtask

  // TABLES
  int table_redos = 0;
  logic [15:0] held0 [2];        // TAB_DATA0 and TAB_DATA1 of the lo and hi engines
  logic [15:0] held1 [2];

  // Every entry goes to all eight engines, each entry's frames right behind the last one's
  // command. Busy lasts less than a frame, so no write meets it. At the end of every eight
  // entries a read of hi3's TAB_CMD right behind the command checks that, one ring cycle
  // earlier than the next write would; where busy was still high, the eight go again.
  task automatic load_tables(input int low_set, input int high_set);
    int entries [$];
    for (int k = 0; k < 128; k++) entries.push_back(k);
    load_entries(low_set, high_set, entries);
  endtask

  task automatic load_entries(input int low_set, input int high_set, input int entries [$]);
    int poll;
    int pending;
    int pending_first;
    pending = -1;
    held0 = '{16'hffff, 16'hffff};
    held1 = '{16'hffff, 16'hffff};
    for (int first = 0; first < entries.size(); first += 8) begin
      for (int index = first; index < first + 8 && index < entries.size(); index++)
        post_entry(entries[index], low_set, high_set);
      host.gap(1);
      host.post(4'd2, 4'd8, TAB_CMD, 16'h0000, poll);
      if (pending >= 0) judge_batch(pending, pending_first, low_set, high_set, entries);
      pending = poll;
      pending_first = first;
    end
    judge_batch(pending, pending_first, low_set, high_set, entries);
    host.drain();
    wait_tables_idle();
  endtask

  // The batch before is judged while the next one goes out. Where busy was still high behind
  // its last command, both go again, one entry at a time.
  task automatic judge_batch(input int poll, input int first, input int low_set,
                             input int high_set, input int entries [$]);
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;
    host.collect(poll, op, field, data, came_back);
    if (data[0] === 1'b0) return;
    table_redos = table_redos + 1;
    host.drain();
    held0 = '{16'hffff, 16'hffff};
    held1 = '{16'hffff, 16'hffff};
    for (int index = first; index < first + 16 && index < entries.size(); index++) begin
      wait_tables_idle();
      post_entry(entries[index], low_set, high_set);
      host.drain();
    end
  endtask

  task automatic post_entry(input int k, input int low_set, input int high_set);
    logic [22:0] entry [2];
    logic [15:0] want0 [2];
    logic [15:0] want1 [2];
    int frame_number;
    entry[0] = table_mem[low_set * 128 + k];
    entry[1] = table_mem[high_set * 128 + k];
    for (int side = 0; side < 2; side++) begin
      want0[side] = {3'b000, entry[side][12:0]};
      want1[side] = {7'b0000000, entry[side][21:13]};
    end
    post_data(TAB_DATA0, want0, held0);
    post_data(TAB_DATA1, want1, held1);
    host.post(4'd5, 4'd1, TAB_ADDR, 16'(k), frame_number);
    host.post(4'd5, 4'd1, TAB_CMD, 16'h0001, frame_number);
  endtask

  task automatic post_data(input logic [7:0] address, input logic [15:0] want [2],
                           inout logic [15:0] held [2]);
    int frame_number;
    if (want[0] == want[1] && (held[0] != want[0] || held[1] != want[1])) begin
      host.post(4'd5, 4'd1, address, want[0], frame_number);
    end else begin
      if (held[0] != want[0]) host.post(4'd3, 4'd1, address, want[0], frame_number);
      if (held[1] != want[1]) host.post(4'd3, 4'd5, address, want[1], frame_number);
    end
    held = want;
  endtask

  task automatic wait_tables_idle();
    logic [15:0] data;
    for (int hop = 1; hop <= 8; hop += 7) begin
      for (int poll = 0; poll < 40; poll++) begin
        host.read(hop, TAB_CMD, data);
        if (data[0] === 1'b0) break;
        if (poll == 39) fail($sformatf("TAB_CMD of node %0d stays busy", hop));
      end
    end
  endtask

  // A few entries read back from one engine of each subband.
  task automatic check_tables(input int low_set, input int high_set, input int k,
                              input string what);
    logic [22:0] entry;
    wait_tables_idle();
    broadcast(TAB_ADDR, 16'(k));
    broadcast(TAB_CMD, 16'h0002);
    wait_tables_idle();
    for (int hop = LO0; hop <= HI3; hop += 7) begin
      entry = table_mem[(hop < HI0 ? low_set : high_set) * 128 + k];
      host.expect_read(hop, TAB_DATA0, 16'hffff, {3'b000, entry[12:0]},
                       $sformatf("%s: entry %0d", what, k));
      host.expect_read(hop, TAB_DATA1, 16'hffff, {entry[22], 6'b000000, entry[21:13]},
                       $sformatf("%s: entry %0d", what, k));
    end
  endtask

  // RESETS
  task automatic main_reset(input int low_cycles, input real offset);
    assert_main_reset(offset);
    repeat (low_cycles) @(posedge clk);
    #(DRIVE);
    release_main_reset();
  endtask

  task automatic assert_main_reset(input real offset);
    @(posedge clk);
    #(offset * period_ns * 1ns);
    rst_n = 1'b0;
    if (trace) $display("TRACE %0d rst_n falls", cycle);
    checking = 1'b0;
    forget_lane();
    @(posedge clk);
    #(DRIVE);
    checking = 1'b1;
  endtask

  // The edge counted is the last one that saw rst_n low, whenever it rises.
  task automatic release_main_reset();
    rst_n = 1'b1;
    rise_edge = cycle;
    if (trace) $display("TRACE %0d rst_n rises", cycle);
  endtask

  function automatic int cycles_of(input realtime span);
    return int'($ceil(span / (period_ns * 1ns)));
  endfunction

  task automatic ring_reset(input int low_ring_cycles);
    @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b0;
    host.discard();
    repeat (low_ring_cycles) @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(DRIVE);
  endtask

  // Three rounds last 16 ring cycles at this clock, so ring edges fall on 16 places of the
  // schedule, and ring_cycle modulo 16 names the place.
  localparam int PLACES = 16;

  // A ring_rst_n pulse of 300 ps that no rising ring_clk edge sees, starting offset after the
  // next ring edge at the given place (any place for -1). The ring domain still resets, and
  // its synchronizer releases it two edges after the rise.
  task automatic short_ring_reset(input realtime offset, input int place);
    do @(posedge ring_clk); while (place >= 0 && ring_cycle % PLACES != place);
    #(offset);
    ring_rst_n = 1'b0;
    host.discard();
    #300ps;
    ring_rst_n = 1'b1;
    if (trace) $display("TRACE %0d short ring_rst_n", cycle);
    repeat (3) @(posedge ring_clk);
    #(DRIVE);
  endtask

  task automatic power_up();
    #100ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    rise_edge = cycle;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    forget_lane();
  endtask

  // COMMON SET-UP
  // Tables, coefficients and words per symbol while stopped; the encoder fills the buffers.
  task automatic configure(input int s, input int set);
    load_tables(STREAM_TABLE_LO[s], STREAM_TABLE_HI[s]);
    if (trace) $display("TRACE %0d tables loaded", cycle);
    configure_registers(s, set);
  endtask

  task automatic configure_registers(input int s, input int set);
    stream = s;
    subband_on[0] = STREAM_WPS_LO[s] != 0;
    subband_on[1] = STREAM_WPS_HI[s] != 0;
    write_coefs(set);
    apply();
    cur_set = set;
    set_wps(STREAM_WPS_LO[s], STREAM_WPS_HI[s]);
    enc_on = 1'b1;
    if (trace) $display("TRACE %0d configured", cycle);
  endtask

  task automatic start_lane();
    command(START);
    expect_continuous = 1'b1;
  endtask

  task automatic rounds(input int count);
    repeat (count * FRAME) @(posedge clk);
  endtask

  task automatic expect_status(input logic [15:0] value, input string what);
    expect_top(STATUS, 16'hffff, value, what);
  endtask

  task automatic clear_status(input logic [15:0] bits);
    logic [15:0] data;
    wait_command_idle();
    host.write(TOP, STATUS, bits);
    wait_command_idle();
    for (int poll = 0; poll < 20; poll++) begin
      read_top(STATUS, data);
      if ((data & bits) == 0) return;
    end
    fail($sformatf("STATUS bits %h do not clear", bits));
  endtask

  // The encoder pauses until a zero round has begun, and the lane then catches up.
  task automatic underrun_once();
    int rounds_before;
    rounds_before = zero_rounds;
    allow_zero = 1'b1;
    enc_gap_until = 64'h7fff_ffff_ffff_ffff;
    wait (zero_rounds != rounds_before);
    enc_gap_until = -1;
    rounds(12);
    allow_zero = 1'b0;
  endtask

  // Stops the lane and waits for the last symbol to leave the lanes.
  task automatic stop_lane();
    logic [15:0] data;
    expect_continuous = 1'b0;
    command(STOP);
    for (int poll = 0; poll < 40; poll++) begin
      read_top(CONTROL, data);
      if (data[0] === 1'b0) break;
    end
    if (data[0] !== 1'b0) fail("running stays high after stop");
    repeat (250) @(posedge clk);
    if (in_window[0] || in_window[1] || in_window[2] || in_window[3])
      fail("symbols still coming out long after stop");
    if (expect_slot != 0) fail($sformatf("the lane stopped after slot %0d", (expect_slot + 3) % 4));
  endtask

  // The encoder stops before a pair of the given slot, and the lane plays out what it holds
  // and runs zero rounds from that slot until it is stopped.
  task automatic drain_lane(input int slot);
    enc_stop_slot = slot;
    enc_pause = 1'b1;
    allow_zero = 1'b1;
    wait (bs_valid === 1'b0);
    wait (zero_rounds != 0);
    stop_lane();
    enc_stop_slot = -1;
  endtask

  // TESTS
  task automatic test_workload();
    realtime window_start_ns;
    longint window_words;
    longint window_sofs;
    int measured_rounds;
    configure(S_TYP, C_A);
    start_lane();

    // first review 17: whole rounds in steady state, from one slot 0 symbol to another
    wait (real_out >= 24);
    do begin
      @(posedge clk);
      #(DRIVE);
    end while (sof_edge[0] != cycle);
    window_start_ns = $realtime - DRIVE;
    window_words = words_taken;
    window_sofs = sof_count;
    measured_rounds = 24;
    repeat (measured_rounds * FRAME) @(posedge clk);
    #(DRIVE);
    if (sof_edge[0] != cycle) fail("the measuring window does not end on a round");
    $display("FIGURE steady_start_ns %0.1f", window_start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime - DRIVE);
    window_words = words_taken - window_words;
    window_sofs = sof_count - window_sofs;
    $display("FIGURE symbol_cycles %0.1f", real'(measured_rounds * FRAME) / real'(window_sofs));
    $display("FIGURE raw_gbps %0.1f", real'(window_words) / 3.0 * TYPICAL_BITS
             / real'(measured_rounds * FRAME) * 1.35);
    rounds(4);
    stop_lane();
    expect_status(16'h0000, "STATUS after the workload");
  endtask

  task automatic test_maxload_gaps();
    configure(S_MAX, C_A);
    rounds(8);
    start_lane();

    // first review 8: gaps of up to 30 cycles at maximum loading underrun nothing
    rounds(10);
    for (int gap = 10; gap <= 30; gap += 10) begin
      enc_gap_until = cycle + gap;
      rounds(10);
    end
    enc_gap_until = cycle + 30;
    rounds(10);
    expect_status(16'h0000, "STATUS after the short gaps");

    // first review 1 and second review 1: a long gap gives zero rounds of whole slots,
    // nothing lost or reordered, and the lane recovers
    allow_zero = 1'b1;
    enc_gap_until = cycle + 400;
    wait (zero_rounds != 0);
    wait (cycle > enc_gap_until);
    rounds(12);
    allow_zero = 1'b0;
    rounds(4);
    expect_top(STATUS, 16'h0001, 16'h0001, "underrun after the long gap");
    clear_status(16'h0001);
    rounds(2);
    stop_lane();
    if (zero_rounds == 0) fail("the long gap did not underrun");
  endtask

  task automatic test_stop_restart();
    logic [15:0] data;
    int frame_number;
    int target;
    int spacing;
    int step;
    bit cancelled;
    configure(S_TYP, C_A);
    start_lane();
    rounds(10);

    // first review 2: stop after slot 3, the tails end, and the stream goes on in order
    stop_lane();
    rounds(3);
    check_clips("while stopped");
    command(CLEAR_CLIPS);
    clipped = 0;
    check_clips("after a clear");
    start_lane();
    rounds(8);

    // a snapshot while running leaves the lane running, and a stop takes no snapshot
    snapshot_running();
    start_lane();
    rounds(2);

    // a start that lands before the stop has taken effect cancels it without a gap; the
    // stop lands at a later point of the round each time until one does. The start lands
    // one frame of four ring cycles after the stop, which leaves a window of that many
    // cycles less than a round.
    spacing = int'($ceil(20.0 / period_ns));
    step = (FRAME - spacing - 1) / 2;
    cancelled = (step < 1);
    if (cancelled) $display("NOTE no start can land before its stop at this clock period");
    for (target = 0; target < FRAME && !cancelled; target += step) begin
      do @(posedge ring_clk); while (cycle % FRAME != target);
      #(DRIVE);
      expect_continuous = 1'b0;
      gap_seen = 1'b0;
      host.post(4'd1, 4'd0, CONTROL, STOP, frame_number);
      host.post(4'd1, 4'd0, CONTROL, START, frame_number);
      host.drain();
      rounds(2);
      read_top(CONTROL, data);
      if (data[0] !== 1'b1) begin
        command(START);
        rounds(2);
      end else if (data[3] !== 1'b1 && !gap_seen) begin
        cancelled = 1'b1;
      end
      expect_continuous = 1'b1;
      rounds(1);
    end
    if (!cancelled) fail("no start landing before its stop took effect cancelled it");
    $display("NOTE a start cancelled its stop when the stop was sent at round phase %0d", target);
    expect_top(CONTROL, 16'h0001, 16'h0001, "running after a cancelled stop");

    // start while running and stop while stopped do nothing
    command(START);
    rounds(3);
    stop_lane();
    command(STOP);
    start_lane();
    rounds(6);
    stop_lane();
    expect_status(16'h0000, "STATUS after stops and starts");
  endtask

  // The clip count as CLIPS holds it.
  function automatic logic [15:0] saturated(input longint count);
    return 16'(count > 65535 ? 65535 : count);
  endfunction

  // A CLIPS write while running must leave the lane running, and its count lies between the
  // samples checked before the write and those checked once command busy has cleared. A
  // later stop takes no snapshot, so CLIPS still reads this one.
  task automatic snapshot_running();
    logic [15:0] data;
    longint clipped_at_send;
    longint clipped_at_idle;
    wait_command_idle();
    clipped_at_send = clipped;
    host.write(TOP, CLIPS, 16'h0000);
    wait_command_idle();
    clipped_at_idle = clipped;
    read_top(CLIPS, data);
    if (data < saturated(clipped_at_send) || data > saturated(clipped_at_idle))
      fail($sformatf("CLIPS after a snapshot while running reads %0d, %0d to %0d were clipped",
                     data, clipped_at_send, clipped_at_idle));
    rounds(4);
    expect_top(CONTROL, 16'h0001, 16'h0001, "running after a snapshot while running");
    if (saturated(clipped) == data)
      fail("no sample was clipped after the snapshot, so a stop's effect on CLIPS can't show");
    stop_lane();
    expect_top(CLIPS, 16'hffff, data, "CLIPS after a stop keeps the last snapshot");
    $display("NOTE snapshot while running read %0d (%0d to %0d clipped), %0d clipped at the stop",
             data, clipped_at_send, clipped_at_idle, clipped);
  endtask

  task automatic check_clips(input string what);
    logic [15:0] data;
    wait_command_idle();
    host.write(TOP, CLIPS, 16'h0000);
    wait_command_idle();
    read_top(CLIPS, data);
    if (data !== 16'(clipped > 65535 ? 65535 : clipped))
      fail($sformatf("CLIPS %s reads %0d, %0d samples were clipped", what, data, clipped));
  endtask

  // Table commands on all engines, then registers that a repeated command would use.
  task automatic scribble(input int k);
    broadcast(TAB_ADDR, 16'(k));
    broadcast(TAB_DATA0, 16'h1ab5);
    broadcast(TAB_DATA1, 16'h0155);
  endtask

  task automatic after_scribble(input int k, input string what);
    for (int hop = LO0; hop <= HI3; hop += 7) begin
      host.expect_read(hop, TAB_DATA0, 16'hffff, 16'h1ab5, {what, ": TAB_DATA0 kept"});
      host.expect_read(hop, TAB_DATA1, 16'hffff, 16'h0155, {what, ": TAB_DATA1 kept"});
    end
    check_tables(T_TOP_LO, T_TOP_HI, k, {what, ": entry kept"});
  endtask

  task automatic restart_after_reset();
    logic [15:0] data;

    // the first ring access after the reset sees the main domain busy or ready, never lost
    read_top(CONTROL, data);
    if (data[0] !== 1'b0) fail("running reads high after rst_n");
    expect_top(WPS, 16'hffff, 16'h0000, "WPS after rst_n");
    if (bs_ready !== 1'b0) fail("bs_ready high before WPS is written");
    set_wps(3, 3);
    start_lane();
  endtask

  task automatic test_reset_main();
    logic [15:0] data;
    configure(S_TYP, C_A);
    start_lane();
    rounds(6);

    // second review 2 and first review 3: rst_n in mid-symbol after an odd number of table
    // commands, the last a write; the stream realigns on bs_sof with the pass-through, and
    // (first review 12) the first symbol after it gets no stale tail
    broadcast(TAB_ADDR, 16'd9);
    broadcast(TAB_CMD, 16'h0002);
    wait_tables_idle();
    broadcast(TAB_CMD, 16'h0001);
    wait_tables_idle();
    broadcast(TAB_CMD, 16'h0001);
    wait_tables_idle();
    scribble(20);
    wait (enc_word == 2);
    fork
      main_reset(cycles_of(90ns), 0.55);
      begin
        int frames [2];
        logic [3:0] op;
        logic [3:0] field;
        logic [15:0] data;
        bit came_back;
        repeat (12) @(posedge clk);
        host.post(4'd2, 4'd0, CONTROL, 16'h0000, frames[0]);
        host.post(4'd2, 4'd1, TAB_CMD, 16'h0000, frames[1]);
        host.collect(frames[0], op, field, data, came_back);
        if ((data & 16'h0005) !== 16'h0004) fail($sformatf("CONTROL during rst_n reads %h", data));
        host.collect(frames[1], op, field, data, came_back);
        if (data[0] !== 1'b1) fail($sformatf("lo0 TAB_CMD during rst_n reads %h", data));
      end
    join
    restart_after_reset();
    rounds(8);
    after_scribble(20, "after rst_n");

    // second review 4: a pulse of two cycles just after a ring edge, after an odd number of
    // table commands, the last a read; nothing repeats
    broadcast(TAB_ADDR, 16'd33);
    broadcast(TAB_CMD, 16'h0002);
    wait_tables_idle();
    broadcast(TAB_CMD, 16'h0002);
    wait_tables_idle();
    scribble(40);
    @(posedge ring_clk);
    #(DRIVE);
    rst_n = 1'b0;
    checking = 1'b0;
    forget_lane();
    @(posedge clk);
    #(DRIVE);
    checking = 1'b1;
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    rise_edge = cycle;
    restart_after_reset();
    rounds(8);
    after_scribble(40, "after a short rst_n");
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  // times from a ring_clk edge to a short ring_rst_n
  localparam realtime FLAG_OFFSETS [2] = '{0.4ns, 1.7ns};
  localparam realtime EARLY_OFFSET = 0.05ns;
  localparam realtime LATE_OFFSETS [6] = '{0.6ns, 1.1ns, 1.6ns, 2.1ns, 2.6ns, 3.2ns};

  task automatic test_reset_ring();
    int staged;
    int counted;
    int place;
    bit [PLACES-1:0] visited;
    realtime offset;
    int frame_number;
    configure(S_TYP, C_A);
    start_lane();
    rounds(6);

    // second review 6: ring_rst_n in mid-traffic leaves run and words per symbol alone
    ring_reset(5);
    ring_state("after ring_rst_n");
    rounds(4);

    // second review 3: ring_rst_n during an apply, at several points; all eight engines
    // switch on one symbol or none does
    staged = cur_set;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (staged == cur_set) begin
        staged = (cur_set == C_A) ? C_B : C_A;
        write_coefs(staged);
      end
      alt_set = staged;
      wait_command_idle();
      host.post(4'd1, 4'd0, CONTROL, APPLY, frame_number);
      repeat (6 + 10 * attempt) @(posedge ring_clk);
      ring_reset(4);
      ring_state($sformatf("after ring_rst_n in apply %0d", attempt));
      rounds(4);
      $display("NOTE apply %0d cut by ring_rst_n: %s", attempt,
               alt_set < 0 ? "switched" : "not switched");
      alt_set = -1;
    end

    // an apply after all that still works
    if (staged == cur_set) begin
      staged = (cur_set == C_A) ? C_B : C_A;
      write_coefs(staged);
    end
    alt_set = staged;
    apply();
    rounds(3);
    if (alt_set >= 0) fail("an apply after ring resets did not switch");

    // a ring_rst_n pulse that no ring_clk edge sees after a STATUS clear and a new underrun
    // keeps the flag. Each offset comes after one clear and after two, so that the command
    // pair is left in both states, since the node's own read-back after a ring reset counts
    // as a command too.
    foreach (FLAG_OFFSETS[index]) begin
      for (int clears = 1; clears <= 2; clears++) begin
        repeat (clears) clear_status(16'h0001);
        underrun_once();
        expect_status(16'h0001, "underrun before a short ring_rst_n");
        $display("NOTE short ring_rst_n %0.2f ns after a ring edge, %0d STATUS clears before",
                 FLAG_OFFSETS[index], clears);
        short_ring_reset(FLAG_OFFSETS[index], -1);
        wait_command_idle();
        expect_status(16'h0001, $sformatf("underrun after a short ring_rst_n at %0.2f ns",
                                          FLAG_OFFSETS[index]));
        expect_top(WPS, 16'hffff, 16'h0033, "WPS after a short ring_rst_n");
      end
    end
    clear_status(16'h0001);

    // one set applied and another staged: a ring_rst_n pulse that no ring_clk edge sees runs
    // no apply round, and the next apply switches to the staged set. The first pulse finds the
    // lane stopped and the others find it running. Each comes at least 40 ring cycles after
    // the COEF writes and at a place not yet visited. The first 16 cover every place at the
    // earliest offset, where a stale request would last longest, and the rest go later in the
    // ring cycle.
    stop_lane();
    write_coefs(C_A);
    apply();
    cur_set = C_A;
    staged = C_B;
    visited = '0;
    $display("NOTE %0d short ring_rst_n pulses, each with one set applied and another staged",
             PLACES + $size(LATE_OFFSETS));
    for (int pulse = 0; pulse < PLACES + $size(LATE_OFFSETS); pulse++) begin
      offset = (pulse < PLACES) ? EARLY_OFFSET : LATE_OFFSETS[pulse - PLACES];
      if (pulse > 0) begin
        apply_staged(staged);
        staged = (staged == C_A) ? C_B : C_A;
      end
      write_coefs(staged);
      repeat (40) @(posedge ring_clk);
      if (alt_set >= 0) fail("an apply between short ring resets did not switch");
      if (visited == '1) visited = '0;
      place = int'((ring_cycle + 1) % PLACES);
      while (visited[place]) place = (place + 1) % PLACES;
      visited[place] = 1'b1;
      if (trace)
        $display("TRACE %0d pulse %0d at place %0d, %0.2f ns after the edge, set %0d staged",
                 cycle, pulse, place, offset, staged);
      short_ring_reset(offset, place);
      wait_command_idle();
      if (pulse == 0) begin
        counted = real_out;
        start_lane();
        wait (real_out >= counted + 4);
      end
    end

    // the staged set was kept, and the next apply switches to it
    apply_staged(staged);
    rounds(4);
    if (alt_set >= 0) fail("the apply after short ring resets did not switch to the staged set");

    // engine flags are main-domain state: ring_rst_n alone after an odd number of clears
    // keeps a set flag, and a clear right after the reset works. A word too many in each low
    // symbol sets the loading mismatch in the four low engines.
    drain_lane(0);
    clear_status(16'h0001);
    allow_zero = 1'b0;
    expect_engines(16'h0000, 16'h0000, "before the long symbols");
    set_wps(4, 3);
    stream = S_LONG_LO;
    enc_pause = 1'b0;
    start_lane();
    rounds(3);
    stop_lane();
    expect_engines(16'h0002, 16'h0000, "after low symbols a word too long");
    clear_low_engines(16'h0002, "first clear");
    start_lane();
    rounds(2);
    stop_lane();
    expect_engines(16'h0002, 16'h0000, "mismatch set again after one clear");
    ring_reset(5);
    expect_engines(16'h0002, 16'h0000, "after ring_rst_n");
    clear_low_engines(16'h0002, "clear right after ring_rst_n");
    expect_engines(16'h0000, 16'h0000, "at the end");
    expect_status(16'h0000, "STATUS at the end");
  endtask

  task automatic ring_state(input string what);
    wait_command_idle();
    expect_top(CONTROL, 16'h000f, 16'h0001, {what, ": CONTROL"});
    expect_top(WPS, 16'hffff, 16'h0033, {what, ": WPS"});
    expect_top(STATUS, 16'hffff, 16'h0000, {what, ": STATUS"});
    host.expect_read(LO0, COEF0, 16'hffff, 16'd1024, {what, ": lo0 COEF0 shadow"});
    host.expect_read(HI3, COEF0 + 8'd1, 16'hffff, 16'd0, {what, ": hi3 COEF1 shadow"});
  endtask

  task automatic test_wps_refused();
    int changed [$];
    configure(S_TYP, C_A);
    start_lane();
    rounds(6);

    // first review 4: a WPS write while running is refused and changes nothing
    wait_command_idle();
    host.write(TOP, WPS, 16'h0044);
    wait_command_idle();
    expect_top(CONTROL, 16'h0008, 16'h0008, "refused WPS write");
    expect_top(WPS, 16'hffff, 16'h0033, "WPS after a refused write");
    rounds(6);

    // a change while stopped and drained, with new loadings, decodes correctly; the stop lands
    // in a zero round from slot 2, whose slots 0 and 1 are owed and come first after the start
    drain_lane(2);
    clear_status(16'h0001);
    allow_zero = 1'b0;
    for (int k = 0; k < 128; k++) begin
      if (table_mem[T_TOP_LO_4 * 128 + k] !== table_mem[T_TOP_LO * 128 + k]
          || table_mem[T_TOP_HI_4 * 128 + k] !== table_mem[T_TOP_HI * 128 + k])
        changed.push_back(k);
    end
    load_entries(T_TOP_LO_4, T_TOP_HI_4, changed);
    wait_command_idle();
    host.write(TOP, WPS, 16'h0047);
    wait_command_idle();
    expect_top(WPS, 16'hffff, 16'h0044, "WPS above 4");
    stream = S_FOUR;
    enc_pause = 1'b0;
    start_lane();
    rounds(10);
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  localparam int SWEEP_SETS [2] = '{C_INVERSE, C_PASS};

  task automatic test_coef_change();
    int frames [5];
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;
    configure(S_TYP, C_A);
    start_lane();
    rounds(6);

    // first review 10 and second review 5: every engine switches on the same symbol, at
    // slot 0 of a round
    write_coefs(C_B);
    alt_set = C_B;
    wait_command_idle();

    // second review 3: while apply busy, writes beyond the top node and a further apply are
    // refused; these frames follow the apply within its 16-cycle wait
    host.post(4'd1, 4'd0, CONTROL, APPLY, frames[0]);
    host.post(4'd5, 4'd1, COEF0 + 8'd1, 16'h0555, frames[1]);
    host.post(4'd1, 4'd0, CONTROL, APPLY, frames[2]);
    host.post(4'd2, 4'd0, CONTROL, 16'h0000, frames[3]);
    host.post(4'd2, 4'd0, STATUS, 16'h0000, frames[4]);
    host.collect(frames[1], op, field, data, came_back);
    if (op !== 4'd14) fail($sformatf("a COEF write during apply came back as opcode %0d", op));
    host.collect(frames[3], op, field, data, came_back);
    if (data[1] !== 1'b1) fail("apply busy not set behind an apply");
    host.collect(frames[4], op, field, data, came_back);
    if (data[2] !== 1'b1) fail("STATUS bit 2 not set by refused frames");
    host.write(TOP, STATUS, 16'h0004);
    expect_top(STATUS, 16'h0004, 16'h0000, "refused flag cleared at once");
    wait_apply_done();
    host.expect_read(LO0, COEF0 + 8'd1, 16'hffff, 16'(coef_mem[C_B * 8 + 1]), "lo0 after refusal");
    host.expect_read(HI3, COEF0 + 8'd1, 16'hffff, 16'(coef_mem[C_B * 8 + 1]), "hi3 after refusal");
    rounds(4);
    if (alt_set >= 0) fail("the apply did not switch the coefficients");

    // every coefficient bit of every engine at 1 and then at 0: a set that is the bitwise
    // complement of the pass-through, then the pass-through itself
    foreach (SWEEP_SETS[index]) begin
      write_coefs(SWEEP_SETS[index]);
      alt_set = SWEEP_SETS[index];
      apply();
      rounds(3);
      if (alt_set >= 0) fail($sformatf("the apply of set %0d did not switch", SWEEP_SETS[index]));
    end
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  task automatic test_zero_subband();
    // first review 16: the low subband at 0 words, bs_sof on the high word; its engines still
    // take an apply, which shows once they run again
    configure(S_HI_ONLY, C_A);
    start_lane();
    rounds(6);
    write_coefs(C_B);
    alt_set = C_B;
    apply();
    rounds(4);
    if (alt_set >= 0) fail("the apply did not switch the high subband");
    expect_status(16'h0000, "STATUS with the low subband off");

    // and the other way round, changed while stopped and drained
    drain_lane(0);
    clear_status(16'h0001);
    allow_zero = 1'b0;
    set_wps(3, 0);
    stream = S_LO_ONLY;
    subband_on[0] = 1'b1;
    subband_on[1] = 1'b0;
    enc_pause = 1'b0;
    start_lane();
    rounds(10);
    stop_lane();
    expect_status(16'h0000, "STATUS with the high subband off");
  endtask

  task automatic test_config_stopped();
    logic [15:0] data;

    // registers after reset, and every node in its place
    wait_command_idle();
    expect_top(CONTROL, 16'hffff, 16'h0000, "CONTROL after reset");
    expect_top(WPS, 16'hffff, 16'h0000, "WPS after reset");
    expect_top(STATUS, 16'hffff, 16'h0000, "STATUS after reset");
    expect_top(CLIPS, 16'hffff, 16'h0000, "CLIPS after reset");
    expect_top(INFO, 16'hffff, 16'h0080 | 16'(TAPS), "INFO");
    for (int hop = LO0; hop <= HI3; hop++)
      host.expect_read(hop, ENGINE_INFO, 16'hffff, 16'(TAPS), $sformatf("INFO of node %0d", hop));
    host.write(TOP, 8'h05, 16'hffff);
    expect_top(8'h05, 16'hffff, 16'h0000, "unlisted address");
    host.write(TOP, CONTROL, 16'h0007);
    wait_command_idle();
    expect_top(CONTROL, 16'hffff, 16'h0000, "CONTROL after an unknown command");
    span_sweep();

    // no word is taken while both subbands are at 0 words
    enc_on = 1'b1;
    repeat (50) @(posedge clk);
    if (words_taken != 0) fail("words taken with both subbands at 0 words per symbol");

    // first review 18: all of it before the first start, which then uses it
    bad_sof_pair = 6;
    configure(S_TYP, C_A);
    check_tables(T_TOP_LO, T_TOP_HI, 77, "before the first start");
    rounds(4);
    start_lane();
    rounds(10);
    expect_top(STATUS, 16'hffff, 16'h0002, "framing flag after a misplaced bs_sof");
    clear_status(16'h0002);
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  task automatic test_reset_bs_valid();
    configure(S_TYP, C_A);
    start_lane();
    rounds(4);

    // first review 19: rst_n asserted with bs_valid high, at several points of the cycle
    for (int attempt = 0; attempt < 3; attempt++) begin
      do begin
        @(posedge clk);
        #(DRIVE);
      end while (!(bs_valid === 1'b1 && bs_ready === 1'b1));
      #(period_ns * (0.96 - 0.38 * attempt) * 1ns - DRIVE);
      rst_n = 1'b0;
      checking = 1'b0;
      forget_lane();
      @(posedge clk);
      #(DRIVE);
      checking = 1'b1;
      repeat (10) @(posedge clk);
      #(DRIVE);
      rst_n = 1'b1;
      rise_edge = cycle;
      restart_after_reset();
      rounds(5);
    end
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  // TEST MODE RESETS
  // test_mode puts scan_clk on both trees and bypasses every reset synchronizer but bs_ready's,
  // so each domain leaves reset at the first edge after its pin rises instead of two edges
  // later. The run goes through the same resets in the functional mode first, where the
  // synchronizers must still hold, and then runs the lane in test mode.
  task automatic test_test_mode_reset();
    int counted;
    scan_clock_on = 1'b1;

    // The tables are loaded first, because their loading relies on a ring clock slower than
    // the main one. Both resets keep them.
    load_tables(T_TOP_LO, T_TOP_HI);
    reset_edges("functional mode");
    change_mode(1'b1);
    reset_edges("test mode");

    // every node and engine, the scheduler and the DAC lanes work after the bypassed release
    check_tables(T_TOP_LO, T_TOP_HI, 77, "test mode");
    configure_registers(S_TYP, C_A);
    start_lane();
    rounds(8);
    if (real_out < 8) fail($sformatf("test mode: %0d symbols came out in 8 rounds", real_out));
    stop_lane();
    check_clips("in test mode");
    start_lane();
    rounds(2);

    // rst_n in mid-traffic, and the lane again from the first cycle after it
    main_reset(cycles_of(20ns), 0.4);
    restart_after_reset();
    counted = real_out;
    rounds(8);
    if (real_out - counted < 8)
      fail($sformatf("test mode: %0d symbols came out in 8 rounds after rst_n", real_out - counted));
    stop_lane();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  // Both resets are held while the mode and the ring tree's clock change.
  task automatic change_mode(input bit mode);
    host.drain();
    assert_main_reset(0.5);
    @(posedge host_clk);
    #(DRIVE);
    ring_rst_n = 1'b0;
    host.discard();
    test_mode = mode;
    repeat (4) @(posedge host_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);
    @(posedge clk);
    #(DRIVE);
    release_main_reset();
    if (trace) $display("TRACE %0d test_mode %b", cycle, test_mode);
  endtask

  task automatic reset_edges(input string what);
    int frame_number;
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;

    // A CONTROL read whose data is taken at the first ring edge after rst_n rises sees the
    // ring domain's copy of rst_n, which holds command busy only without test_mode.
    host.drain();
    assert_main_reset(0.6);
    repeat (4) @(posedge host_clk);
    #(DRIVE);
    host.post(4'd2, 4'd0, CONTROL, 16'h0000, frame_number);
    repeat (3) @(posedge host_clk);
    #(DRIVE);
    release_main_reset();
    host.collect(frame_number, op, field, data, came_back);
    if (data[2] !== !test_mode)
      fail($sformatf("%s: CONTROL read command busy %b at the first ring edge after rst_n", what,
                     data[2]));
    wait_command_idle();

    // ring_out goes idle as ring_rst_n falls in the middle of a frame, and a read of hi3 whose
    // first byte reaches the top's node at the first ring edge after the release passes every
    // node only with test_mode
    host.post(4'd2, 4'(HI3), ENGINE_INFO, 16'h0000, frame_number);
    for (int edges = 0; edges < 20 && ring_out[8] !== 1'b1; edges++) begin
      @(posedge host_clk);
      #(DRIVE);
    end
    if (ring_out[8] !== 1'b1) fail({what, ": no frame at ring_out"});
    #(DRIVE);
    ring_rst_n = 1'b0;
    #1ps;
    if (ring_out !== 9'h000) fail({what, ": ring_out not idle as ring_rst_n fell"});
    host.discard();
    repeat (2) @(posedge host_clk);
    #(DRIVE);
    host.post(4'd2, 4'(HI3), ENGINE_INFO, 16'h0000, frame_number);
    @(posedge host_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    repeat (16) @(posedge host_clk);
    if (test_mode && !host.returned[frame_number])
      fail({what, ": a frame at the first ring edge after ring_rst_n was lost"});
    if (!test_mode && host.returned[frame_number])
      fail({what, ": a frame at the first ring edge after ring_rst_n came back"});
    if (host.returned[frame_number] && host.back_data[frame_number] !== 16'(TAPS))
      fail($sformatf("%s: hi3 INFO read %h at the first ring edge after ring_rst_n", what,
                     host.back_data[frame_number]));
    host.discard();
    host.expect_read(HI3, ENGINE_INFO, 16'hffff, 16'(TAPS), {what, ": hi3 INFO after ring_rst_n"});
  endtask

  // STEADY WORKLOAD
  // The encoder offers two words every three cycles, 2 x 750 bits every 9 cycles, from the
  // start command on, so the lane runs at the typical rate with no backlog behind the
  // splitter and every engine busy.
  localparam int STEADY_ROUNDS = 1000;
  localparam int STEADY_SETTLE = 24;    // real symbols before the window opens

  bit pace_on = 1'b0;
  longint pace_edge = 0;
  longint pace_words = 0;
  bit steady_counting = 1'b0;
  longint steady_cycles = 0;
  longint steady_offered = 0;
  longint steady_taken = 0;
  longint steady_dac_valid = 0;

  // A word may go at the next edge only while that keeps within the rate.
  always @(posedge clk) begin
    if (pace_on) begin
      #(DRIVE / 2);
      if (3 * (words_taken - pace_words + 1) > 2 * (cycle + 1 - pace_edge))
        enc_gap_until = cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (steady_counting) begin
      steady_cycles = steady_cycles + 1;
      if (bs_valid === 1'b1) steady_offered = steady_offered + 1;
      if (bs_valid === 1'b1 && bs_ready === 1'b1) steady_taken = steady_taken + 1;
      if (dac_valid === 1'b1) steady_dac_valid = steady_dac_valid + 1;
    end
  end

  task automatic test_steady_workload();
    realtime window_start;
    realtime window_end;
    longint window_sofs;
    enc_gap_until = 64'h7fff_ffff_ffff_ffff;
    configure(S_TYP, C_A);
    start_lane();
    pace_edge = cycle;
    pace_words = words_taken;
    pace_on = 1'b1;
    enc_gap_until = -1;

    // whole rounds from one slot 0 symbol to another
    wait (real_out >= STEADY_SETTLE);
    do begin
      @(posedge clk);
      #(DRIVE);
    end while (sof_edge[0] != cycle);
    window_start = $realtime - DRIVE;
    window_sofs = sof_count;
    steady_counting = 1'b1;
    repeat (STEADY_ROUNDS * FRAME) @(posedge clk);
    #(DRIVE);
    steady_counting = 1'b0;
    window_end = $realtime - DRIVE;
    window_sofs = sof_count - window_sofs;
    if (sof_edge[0] != cycle) fail("the steady window does not end on a round");

    $display("FIGURE power_start_ns %0.1f", window_start);
    $display("FIGURE power_end_ns %0.1f", window_end);
    $display("FIGURE symbol_cycles %0.1f", real'(STEADY_ROUNDS * FRAME) / real'(window_sofs));
    $display("FIGURE raw_gbps %0.1f", real'(steady_taken) / 3.0 * TYPICAL_BITS
             / real'(STEADY_ROUNDS * FRAME) * 1.35);
    $display("NOTE steady window %0.1f to %0.1f ns, %0d cycles, %0d words taken", window_start,
             window_end, steady_cycles, steady_taken);
    $display("NOTE bs_valid high %0.2f%%, words taken %0.2f%%, dac_valid high %0.2f%%",
             100.0 * real'(steady_offered) / real'(steady_cycles),
             100.0 * real'(steady_taken) / real'(steady_cycles),
             100.0 * real'(steady_dac_valid) / real'(steady_cycles));
    if (steady_dac_valid != steady_cycles) fail("dac_valid low inside the steady window");
    if (window_sofs != 4 * STEADY_ROUNDS)
      fail($sformatf("%0d symbols in a window of %0d rounds", window_sofs, STEADY_ROUNDS));
    rounds(4);
    stop_lane();
    pace_on = 1'b0;
    expect_status(16'h0000, "STATUS after the steady workload");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace = $test$plusargs("trace");
    $display("NOTE top run %s, clock period %0.4f ns", test, period_ns);
    power_up();
    case (test)
      "workload": test_workload();
      "maxload_gaps": test_maxload_gaps();
      "stop_restart": test_stop_restart();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "steady_workload": test_steady_workload();
      "wps_refused": test_wps_refused();
      "coef_change": test_coef_change();
      "zero_subband": test_zero_subband();
      "config_stopped": test_config_stopped();
      "reset_bs_valid": test_reset_bs_valid();
      "test_mode_reset": test_test_mode_reset();
      default: fail({"unknown test ", test});
    endcase
    if (table_redos != 0) $display("NOTE %0d table batches written again", table_redos);
    repeat (20) @(posedge clk);
    finish();
  end

  // WATCHDOG
  initial begin
    #60us;
    fail("watchdog: the run did not finish");
    finish();
  end

endmodule
