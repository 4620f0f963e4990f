// Self-checking testbench of one symbol engine against the reference model's vectors.
module dmt_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_pkg::*;

  // VECTOR IDENTIFIERS, AS IN tests/cases/generate.py
  localparam int T_TYP = 0;
  localparam int T_MAX = 1;
  localparam int T_DC = 2;
  localparam int T_EDIT1 = 3;
  localparam int C_PASS = 0;
  localparam int C_A = 1;
  localparam int C_B = 2;
  localparam int C_E = 3;
  localparam int C_HOT = 4;
  localparam int C_INVERSE = 5;
  localparam int P_TYP = 0;
  localparam int P_LONG = 12;
  localparam int P_SHORT = 13;
  localparam int P_OVER = 14;
  localparam int P_MAX = 16;
  localparam int P_DC = 28;
  localparam int EDITED [3] = '{37, 42, 91};
  localparam logic [3:0] PASS_OPS [5] = '{4'd9, 4'd10, 4'd14, 4'd7, 4'd0};

  localparam int TABLE_SETS = 16;
  localparam int COEF_SETS = 8;
  localparam int PAYLOADS = 128;
  localparam int CASES = 400;
  localparam int EXPECT_LINES = 37;
  localparam int PAYLOAD_LINES = 33;
  localparam int TAIL_BITS = OUTPUT_WIDTH * (TAPS - 1);

  // REGISTERS
  localparam logic [7:0] COEF0 = 8'h00;
  localparam logic [7:0] TAB_ADDR = 8'h10;
  localparam logic [7:0] TAB_DATA0 = 8'h11;
  localparam logic [7:0] TAB_DATA1 = 8'h12;
  localparam logic [7:0] TAB_CMD = 8'h13;
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] INFO = 8'h21;

  // SCHEDULE
  localparam int FRAME = 36;
  localparam int READ_BOUND = 44;       // a started symbol's slot is free this many cycles later
  localparam int LATENCY = 139;         // sym_start sampled at edge t gives smp_sof at t + L
  localparam int LATENCY_LIMIT = 400;
  localparam realtime DRIVE = 50ps;     // inputs change this long after the clock edge

  typedef enum int {F_START, F_SKIP, F_NONE} frame_kind_t;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  longint cycle = 0;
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
      cycle = cycle + 1;
      #(high);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges sweep the main clock's phases.
  initial begin
    #1.713ns;
    forever begin
      ring_clk = 1'b1;
      #2.5ns;
      ring_clk = 1'b0;
      #2.5ns;
    end
  end

  // DESIGN
  logic [8:0] ring_in;
  logic [8:0] ring_out;
  logic sym_start = 1'b0;
  logic sym_skip = 1'b0;
  logic sym_apply = 1'b0;
  logic [31:0] lnk_data = '0;
  logic lnk_valid = 1'b0;
  logic lnk_last = 1'b0;
  logic lnk_ready;
  logic [79:0] smp_data;
  logic smp_sof;
  logic [TAIL_BITS-1:0] tail_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  dmt_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out),
    .sym_start (sym_start),
    .sym_skip  (sym_skip),
    .sym_apply (sym_apply),
    .lnk_data  (lnk_data),
    .lnk_valid (lnk_valid),
    .lnk_last  (lnk_last),
    .lnk_ready (lnk_ready),
    .smp_data  (smp_data),
    .smp_sof   (smp_sof),
    .tail_data (tail_data)
  );

  dmt_ring_host #(.NODES(1)) host (
    .ring_clk(ring_clk),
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
    key = case_key(payload, table_set, coef);
    if (!case_of.exists(key)) begin
      fail($sformatf("no vector for payload %0d, table %0d, coefficients %0d", payload,
                     table_set, coef));
      return 0;
    end
    return case_of[key];
  endfunction

  function automatic int beat_count(input int payload);
    return payload_mem[payload * PAYLOAD_LINES];
  endfunction

  // Beats past the 32nd are not stored, so they carry a filler.
  function automatic logic [31:0] beat_of(input int payload, input int beat);
    if (beat >= 32) return 32'hdead_0000 | beat;
    return payload_mem[payload * PAYLOAD_LINES + 1 + beat];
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

  // LINK SENDER
  int link_queue[$];            // payloads still to send
  int stored[$];                // complete symbols in the store, not yet started
  longint stored_edge[$];       // edge at which each was completed
  int link_payload = -1;
  int link_beat = 0;
  int link_gap_percent = 0;
  int link_auto_first = 0;      // with a count, payloads first.. repeat while the queue is empty
  int link_auto_count = 0;
  int link_auto_next = 0;
  bit link_restart = 1'b0;
  int begun = 0;                // symbols whose first beat was taken since reset
  int started = 0;              // real symbols started since reset
  longint start_edge [int];
  int symbol_beats [int];
  longint rise_edge = -100;     // last sampled edge at which rst_n had risen
  int ready_reported = -1;
  logic [31:0] lfsr = 32'h1357_9bdf;

  function automatic int random_percent();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr[15:0] % 100);
  endfunction

  // Ready follows the rule for the slot that the next beat goes to. With test_mode the reset
  // synchronizers are bypassed, so ready rises two edges earlier and exactly then.
  function automatic void check_ready();
    int occupant;
    int hold;
    bit must_be_low;
    bit must_be_high;
    hold = test_mode ? 1 : 2;
    must_be_low = (rst_n !== 1'b1) || (cycle <= rise_edge + hold);
    must_be_high = !must_be_low && (cycle > rise_edge + (test_mode ? 1 : 3));
    if (link_beat == 0) begin
      occupant = begun - 4;
      if (occupant >= 0) begin
        // The store gives one word a cycle, so a symbol of n beats takes n/2 cycles to read.
        if (!start_edge.exists(occupant)) must_be_low = 1'b1;
        else if (cycle <= start_edge[occupant] + symbol_beats[occupant] / 2) must_be_low = 1'b1;
        else if (cycle <= start_edge[occupant] + READ_BOUND) must_be_high = 1'b0;
      end
    end
    if (must_be_low) must_be_high = 1'b0;
    if (must_be_low && lnk_ready !== 1'b0)
      fail($sformatf("lnk_ready high while it must be low (symbol %0d next, in reset %b)", begun,
                     rst_n !== 1'b1));
    else if (must_be_high && lnk_ready !== 1'b1 && ready_reported != begun) begin
      ready_reported = begun;
      if (link_beat != 0)
        fail($sformatf("lnk_ready fell inside symbol %0d: its slot was taken early or is late",
                       begun - 1));
      else
        fail($sformatf("lnk_ready low for symbol %0d, whose slot was free", begun));
    end
  endfunction

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      check_ready();
      taken = (lnk_valid === 1'b1 && lnk_ready === 1'b1);
      if (trace && taken && (link_beat == 0 || lnk_last))
        $display("TRACE %0d beat %0d of payload %0d taken", cycle, link_beat, link_payload);
      if (taken) begin
        if (link_beat == 0) begin
          symbol_beats[begun] = beat_count(link_payload);
          begun = begun + 1;
        end
        link_beat = link_beat + 1;
        if (link_beat == beat_count(link_payload)) begin
          stored.push_back(link_payload);
          stored_edge.push_back(cycle);
          link_payload = -1;
          link_beat = 0;
        end
      end
      #(DRIVE);
      if (link_restart) begin
        restart_link();
      end else if (!(lnk_valid === 1'b1 && !taken)) begin
        if (link_payload < 0 && link_queue.size() == 0 && link_auto_count > 0) begin
          link_queue.push_back(link_auto_first + link_auto_next % link_auto_count);
          link_auto_next = link_auto_next + 1;
        end
        if (link_payload < 0 && link_queue.size() != 0) begin
          link_payload = link_queue.pop_front();
          link_beat = 0;
        end
        if (link_payload >= 0 && random_percent() >= link_gap_percent) begin
          lnk_valid = 1'b1;
          lnk_data = beat_of(link_payload, link_beat);
          lnk_last = (link_beat == beat_count(link_payload) - 1);
        end else begin
          lnk_valid = 1'b0;
          lnk_last = 1'b0;
        end
      end
    end
  end

  // After rst_n the engine has dropped its store, so the symbols go again from their first beat.
  function automatic void restart_link();
    int again[$];
    again = stored;
    if (link_payload >= 0) again.push_back(link_payload);
    for (int index = again.size() - 1; index >= 0; index--) link_queue.push_front(again[index]);
    stored.delete();
    stored_edge.delete();
    link_payload = link_queue.size() != 0 ? link_queue.pop_front() : -1;
    link_beat = 0;
    begun = 0;
    started = 0;
    start_edge.delete();
    symbol_beats.delete();
    link_restart = 1'b0;
    if (link_payload >= 0) begin
      lnk_valid = 1'b1;
      lnk_data = beat_of(link_payload, 0);
      lnk_last = (beat_count(link_payload) == 1);
    end
  endfunction

  // OUTPUT CHECKER
  typedef struct {
    longint at;
    bit zero;
    int payload;
    int count;
    int cases [4];
  } expected_t;
  expected_t expected_q[$];       // symbols started, in order

  bit checking = 1'b0;
  bit in_window = 1'b0;
  int beat = 0;
  longint frame_edge = -1;      // sampled edge of the last frame's beat 0
  longint tail_edge = -1;       // edge at which tail_data takes tail_next
  logic [TAIL_BITS-1:0] tail_expected = '0;
  logic [TAIL_BITS-1:0] tail_next = '0;
  bit tail_known = 1'b0;
  expected_t current;
  bit [3:0] alive;
  bit reported;
  int symbols_out = 0;
  int zero_symbols_out = 0;

  // SCHEDULER
  longint grid_edge = -1;
  bit start_waits = 1'b1;       // a start without a complete symbol becomes an empty frame
  int applied_set = C_PASS;
  int staged_set = C_PASS;
  int table_states [$];         // table sets in the order the run writes them
  int tables_done = 0;          // writes known complete
  int tables_issued = 0;        // writes sent

  // One frame on the grid. A late call lets the engine run empty frames until the next slot.
  task automatic frame(input frame_kind_t kind, input bit apply);
    bit again;
    frame_once(kind, apply, again);
    while (again) frame_once(F_START, 1'b0, again);
  endtask

  // A start whose symbol is not complete yet runs an empty frame and asks to be tried again.
  task automatic frame_once(input frame_kind_t kind, input bit apply, output bit again);
    frame_kind_t actual;
    expected_t item;
    if (grid_edge < 0) begin
      do @(posedge clk); while (cycle <= rise_edge + 3);
      #(DRIVE);
      while (kind == F_START && stored.size() == 0) begin
        @(posedge clk);
        #(DRIVE);
      end
      grid_edge = cycle;
    end else begin
      while (grid_edge <= cycle) grid_edge = grid_edge + FRAME;
      while (cycle < grid_edge) @(posedge clk);
      #(DRIVE);
    end
    actual = kind;
    if (kind == F_START && (stored.size() == 0 || stored_edge[0] > cycle)) begin
      if (!start_waits) fail("symbol not complete at its start time");
      actual = F_NONE;
    end
    if (apply) applied_set = staged_set;
    if (trace)
      $display("TRACE %0d frame %s apply %b stored %0d", cycle, actual.name(), apply,
               stored.size());
    sym_start = (actual != F_NONE);
    sym_skip = (actual == F_SKIP);
    sym_apply = apply;
    if (actual != F_NONE) begin
      item.at = cycle + 1;
      item.zero = (actual == F_SKIP);
      item.payload = -1;
      item.count = 0;
      if (actual == F_START) begin
        item.payload = stored.pop_front();
        void'(stored_edge.pop_front());
        start_edge[started] = cycle + 1;
        started = started + 1;
        for (int state = tables_done; state <= tables_issued && item.count < 4; state++) begin
          item.cases[item.count] = find_case(item.payload, table_states[state], applied_set);
          item.count = item.count + 1;
        end
      end
      expected_q.push_back(item);
    end
    @(posedge clk);
    #(DRIVE);
    sym_start = 1'b0;
    sym_skip = 1'b0;
    sym_apply = 1'b0;
    again = (kind == F_START && actual == F_NONE);
  endtask

  task automatic frames(input frame_kind_t kind, input int count);
    repeat (count) frame(kind, 1'b0);
  endtask

  // Symbols on every frame until told to stop; a special frame or an apply can be asked for.
  bit traffic_stop = 1'b0;
  bit apply_request = 1'b0;
  bit special_pending = 1'b0;
  frame_kind_t special_kind = F_NONE;

  task automatic traffic();
    bit apply;
    while (!traffic_stop) begin
      apply = apply_request;
      apply_request = 1'b0;
      if (special_pending) begin
        special_pending = 1'b0;
        frame(special_kind, apply);
      end else begin
        frame(F_START, apply);
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
  endtask

  // Asks traffic() for an apply on its next frame, of the given kind, and waits for that
  // frame to start. The frame has then taken its copy of the staged coefficients.
  task automatic apply_on(input frame_kind_t kind, input int set);
    if (kind != F_START) begin
      special_kind = kind;
      special_pending = 1'b1;
    end
    apply_request = 1'b1;
    wait (apply_request == 1'b0);
    wait (applied_set == set);
    @(posedge clk);
  endtask

  // Plays out what the store holds, so that tables may change.
  task automatic drain_store();
    link_auto_count = 0;
    link_queue.delete();
    wait (link_payload < 0);
    while (stored.size() != 0) frame(F_START, 1'b0);
    flush_output();
  endtask

  task automatic use_payloads(input int first, input int count);
    link_auto_first = first;
    link_auto_count = count;
    link_auto_next = 0;
  endtask

  // Waits until every frame started so far has come out.
  task automatic flush_output();
    while (expected_q.size() != 0 || in_window) @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  function automatic logic [79:0] expected_beat(input int index, input int at);
    if (current.zero) return '0;
    return expect_mem[current.cases[index] * EXPECT_LINES + at];
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (smp_sof === 1'b1) begin
        if (in_window) fail("smp_sof inside a symbol");
        if (expected_q.size() == 0) begin
          fail("smp_sof with no symbol started");
        end else begin
          current = expected_q.pop_front();
          if (cycle - current.at != LATENCY)
            fail($sformatf("smp_sof %0d cycles after sym_start, not %0d", cycle - current.at,
                           LATENCY));
          if (frame_edge >= 0 && (cycle - frame_edge) % FRAME != 0)
            fail($sformatf("smp_sof %0d cycles after the last frame", cycle - frame_edge));
          frame_edge = cycle;
          in_window = 1'b1;
          beat = 0;
          alive = current.zero ? 4'b0001 : 4'((1 << current.count) - 1);
          reported = 1'b0;
        end
      end else if (smp_sof !== 1'b0) begin
        fail($sformatf("smp_sof is %b", smp_sof));
      end

      if (expected_q.size() != 0 && cycle - expected_q[0].at > LATENCY_LIMIT) begin
        fail("no smp_sof for a started symbol");
        void'(expected_q.pop_front());
      end

      // Frames without sym_start run on the same grid and carry zeros.
      if (!in_window && frame_edge >= 0 && cycle == frame_edge + FRAME) begin
        frame_edge = cycle;
        tail_edge = cycle + 8;
        tail_next = '0;
      end

      if (in_window) check_beat();
      else if (smp_data !== '0) fail($sformatf("smp_data %h outside a symbol", smp_data));

      if (cycle == tail_edge) begin
        tail_expected = tail_next;
        tail_known = 1'b1;
      end
      if (tail_known && tail_data !== tail_expected)
        fail($sformatf("tail_data %h, expected %h", tail_data, tail_expected));
    end
  end

  function automatic void check_beat();
    logic [79:0] want;
    for (int index = 0; index < 4; index++) begin
      if (alive[index] && smp_data !== expected_beat(index, beat)) alive[index] = 1'b0;
    end
    if (alive == 0 && !reported) begin
      reported = 1'b1;
      want = expected_beat(0, beat);
      fail($sformatf("symbol %0s%0d beat %0d: smp_data %h, expected %h",
                     current.zero ? "zero " : "payload ", current.payload, beat, smp_data, want));
      for (int sample = 0; sample < 8; sample++) begin
        if (smp_data[10 * sample +: 10] !== want[10 * sample +: 10])
          $display("    sample %0d: %0d, expected %0d", 8 * beat + sample,
                   $signed(smp_data[10 * sample +: 10]), $signed(want[10 * sample +: 10]));
      end
    end
    if (beat == 8) begin
      tail_edge = cycle;
      tail_next = '0;
      if (!current.zero)
        tail_next = TAIL_BITS'(expect_mem[current.cases[first_alive()] * EXPECT_LINES + 36]);
    end
    beat = beat + 1;
    if (beat == FRAME) begin
      in_window = 1'b0;
      if (current.zero) zero_symbols_out = zero_symbols_out + 1;
      else symbols_out = symbols_out + 1;
    end
  endfunction

  function automatic int first_alive();
    for (int index = 0; index < 4; index++) if (alive[index]) return index;
    return 0;
  endfunction

  // RESETS
  // rst_n falls at a fraction of the cycle, and the outputs are 0 from the next edge on.
  task automatic main_reset(input int low_cycles, input real offset);
    assert_main_reset(offset);
    repeat (low_cycles) @(posedge clk);
    #(DRIVE);
    release_main_reset();
    @(posedge clk);
  endtask

  task automatic assert_main_reset(input real offset);
    @(posedge clk);
    #(offset * period_ns * 1ns);
    drop_main_reset();
  endtask

  task automatic drop_main_reset();
    rst_n = 1'b0;
    if (trace) $display("TRACE %0d rst_n falls", cycle);
    checking = 1'b0;
    expected_q.delete();
    in_window = 1'b0;
    grid_edge = -1;
    frame_edge = -1;
    tail_known = 1'b0;
    link_restart = 1'b1;
    applied_set = C_PASS;
    staged_set = C_PASS;
    @(posedge clk);
    #(DRIVE);
    checking = 1'b1;
    tail_expected = '0;
    tail_known = 1'b1;
    tail_edge = -1;
  endtask

  // The edge counted is the last one that saw rst_n low, whenever it rises.
  task automatic release_main_reset();
    rst_n = 1'b1;
    if (trace) $display("TRACE %0d rst_n rises", cycle);
    rise_edge = cycle;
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
  endtask

  // RING ACCESS
  task automatic write(input logic [7:0] address, input logic [15:0] data);
    host.write(0, address, data);
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    host.read(0, address, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value,
                             input string what);
    host.expect_read(0, address, 16'hffff, value, what);
  endtask

  task automatic wait_table_idle();
    logic [15:0] data;
    int polls;
    polls = 0;
    do begin
      read(TAB_CMD, data);
      polls = polls + 1;
      if (polls > 200) begin
        fail("TAB_CMD stays busy");
        return;
      end
    end while (data[0] !== 1'b0);
  endtask

  function automatic logic [15:0] data0_of(input logic [22:0] entry);
    return {3'b000, entry[12:0]};
  endfunction

  function automatic logic [15:0] data1_of(input logic [22:0] entry);
    return {entry[22], 6'b000000, entry[21:13]};
  endfunction

  // Writes one entry; a loading of 8 may be sent as a larger field, which the node must clamp.
  task automatic write_entry(input int k, input logic [22:0] entry,
                             input logic [3:0] loading_field);
    int frame_number;
    host.post(4'd1, 4'd0, TAB_DATA0, {3'b000, entry[12:4], loading_field}, frame_number);
    host.post(4'd1, 4'd0, TAB_DATA1, {7'b0000000, entry[21:13]}, frame_number);
    host.post(4'd1, 4'd0, TAB_ADDR, 16'(k), frame_number);
    host.post(4'd1, 4'd0, TAB_CMD, 16'h0001, frame_number);
    host.gap(3);
    host.drain();
    wait_table_idle();
  endtask

  task automatic load_table(input int table_set, input bit clamp);
    logic [22:0] entry;
    logic [3:0] field;
    for (int k = 0; k < 128; k++) begin
      entry = table_mem[table_set * 128 + k];
      field = entry[3:0];
      if (clamp && field == 4'd8 && k % 5 == 1) field = 4'(9 + k % 7);
      write_entry(k, entry, field);
    end
  endtask

  task automatic check_entry(input int k, input logic [22:0] entry, input string what);
    write(TAB_ADDR, 16'(k));
    write(TAB_CMD, 16'h0002);
    wait_table_idle();
    expect_read(TAB_DATA0, data0_of(entry), $sformatf("%s: entry %0d TAB_DATA0", what, k));
    expect_read(TAB_DATA1, data1_of(entry), $sformatf("%s: entry %0d TAB_DATA1", what, k));
  endtask

  task automatic write_coefs(input int set);
    int frame_number;
    for (int tap = 0; tap < TAPS; tap++)
      host.post(4'd1, 4'd0, COEF0 + 8'(tap), 16'(coef_mem[set * 8 + tap]), frame_number);
    host.drain();
    host.gap(4);
    host.idle_until_sent();
    staged_set = set;
  endtask

  task automatic check_coefs(input int set, input string what);
    for (int tap = 0; tap < TAPS; tap++)
      expect_read(COEF0 + 8'(tap), 16'(coef_mem[set * 8 + tap]),
                  $sformatf("%s COEF%0d", what, tap));
  endtask

  task automatic expect_status(input logic [15:0] value, input string what);
    expect_read(STATUS, value, what);
  endtask

  // A w1c clear crosses to the main domain and the flag comes back through synchronizers.
  task automatic clear_status(input logic [15:0] bits);
    logic [15:0] data;
    write(STATUS, bits);
    for (int poll = 0; poll < 20; poll++) begin
      read(STATUS, data);
      if ((data & bits) == 0) return;
    end
    fail($sformatf("STATUS bits %h do not clear", bits));
  endtask

  // COMMON SET-UP
  // Both resets start high and fall at once, so that the synchronizers see an edge.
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
    tail_expected = '0;
    tail_known = 1'b1;
  endtask

  // Tables and coefficients while stopped; the apply goes alone on an empty frame.
  task automatic configure(input int table_set, input int coef_set, input bit clamp);
    load_table(table_set, clamp);
    table_states.delete();
    table_states.push_back(table_set);
    tables_done = 0;
    tables_issued = 0;
    write_coefs(coef_set);
    frame(F_NONE, 1'b1);
  endtask

  task automatic queue_payloads(input int first, input int count);
    for (int index = 0; index < count; index++) link_queue.push_back(first + index);
  endtask

  // TESTS
  // later change: symbols back to back through the pairing buffer's two halves
  task automatic test_typical();
    expect_read(INFO, 16'(TAPS), "INFO");
    check_coefs(C_PASS, "reset shadow");
    expect_status(16'h0000, "STATUS after reset");
    expect_read(TAB_CMD, 16'h0000, "TAB_CMD after reset");
    ring_protocol();
    configure(T_TYP, C_A, 1'b0);
    check_coefs(C_A, "shadow");
    queue_payloads(P_TYP, 10);
    fork
      frames(F_START, 10);
      begin
        repeat (200) @(posedge clk);
        check_entry(5, table_mem[T_TYP * 128 + 5], "read-back while running");
        check_entry(126, table_mem[T_TYP * 128 + 126], "read-back while running");
      end
    join
    flush_output();
    expect_status(16'h0000, "STATUS after typical traffic");
    if (symbols_out != 10) fail($sformatf("%0d symbols came out, 10 expected", symbols_out));
  endtask

  // Opcodes at a node of its own, hop 0 being this engine.
  task automatic ring_protocol();
    logic [3:0] op;
    logic [15:0] data;
    int frame_number;
    logic [3:0] field;
    bit came_back;

    // unicast passing through
    host.post(4'd1, 4'd2, TAB_ADDR, 16'h0023, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd1 || field !== 4'd1) fail($sformatf("write at hop 2 left as %0d/%0d", op, field));
    host.post(4'd2, 4'd1, TAB_ADDR, 16'hbeef, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd2 || field !== 4'd0 || data !== 16'hbeef)
      fail($sformatf("read at hop 1 left as %0d/%0d data %h", op, field, data));
    expect_read(TAB_ADDR, 16'h0000, "write passing through");

    // spans
    host.post(4'd3, 4'd0, TAB_ADDR, 16'h0011, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd4 || field !== 4'd2)
      fail($sformatf("span of 4 at hop 0 left as %0d/%0d", op, field));
    expect_read(TAB_ADDR, 16'h0011, "span of 4 executed");
    host.post(4'd5, 4'd0, TAB_DATA0, 16'h0022, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd4 || field !== 4'd6)
      fail($sformatf("span of 8 at hop 0 left as %0d/%0d", op, field));
    expect_read(TAB_DATA0, 16'h0022, "span of 8 executed");
    host.post(4'd3, 4'd2, TAB_DATA0, 16'h0033, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd3 || field !== 4'd1) fail($sformatf("span at hop 2 left as %0d/%0d", op, field));
    expect_read(TAB_DATA0, 16'h0022, "span not yet at its first node");
    host.post(4'd4, 4'd3, TAB_DATA1, 16'h0044, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd4 || field !== 4'd2)
      fail($sformatf("span continue 3 left as %0d/%0d", op, field));
    expect_read(TAB_DATA1, 16'h0044, "span continue executed");
    host.post(4'd4, 4'd0, COEF0 + 8'd1, 16'h0055, frame_number);
    host.collect(frame_number, op, field, data, came_back);
    if (op !== 4'd9) fail($sformatf("last span continue left as %0d", op));
    expect_read(COEF0 + 8'd1, 16'h0055, "last span continue executed");

    // opcodes passed unchanged
    foreach (PASS_OPS[index]) begin
      host.post(PASS_OPS[index], 4'd0, TAB_ADDR, 16'h0fff, frame_number);
      host.collect(frame_number, op, field, data, came_back);
      if (op !== PASS_OPS[index] || field !== 4'd0 || data !== 16'h0fff)
        fail($sformatf("opcode %0d left as %0d/%0d data %h", PASS_OPS[index], op, field, data));
    end
    expect_read(TAB_ADDR, 16'h0011, "done and refused frames do not execute");

    // registers beyond TAPS and unlisted addresses
    write(COEF0 + 8'(TAPS), 16'h0123);
    expect_read(COEF0 + 8'(TAPS), 16'h0000, "COEF beyond TAPS");
    write(8'h30, 16'hffff);
    expect_read(8'h30, 16'h0000, "unlisted address");
    write(COEF0, 16'hffff);
    expect_read(COEF0, 16'h0fff, "COEF0 unused bits");
    write(TAB_ADDR, 16'hffff);
    expect_read(TAB_ADDR, 16'h007f, "TAB_ADDR unused bits");
    write(TAB_DATA1, 16'hffff);
    expect_read(TAB_DATA1, 16'h01ff, "TAB_DATA1 parity bit cleared by a write");
    write(TAB_CMD, 16'h0003);
    expect_read(TAB_CMD, 16'h0000, "TAB_CMD after an unknown command");
    expect_read(TAB_DATA1, 16'h01ff, "TAB_DATA1 after an unknown command");
  endtask

  // first review 8: the link runs a whole symbol ahead at maximum loading
  task automatic test_maxload();
    longint first;
    configure(T_MAX, C_HOT, 1'b1);
    for (int k = 1; k < 20; k += 5) check_entry(k, table_mem[T_MAX * 128 + k], "clamped loading");

    // Each symbol's last beat is taken in the cycle before its start.
    start_waits = 1'b0;
    while (grid_edge <= cycle + 40) grid_edge = grid_edge + FRAME;
    first = grid_edge;
    fork
      frames(F_START, 12);
      for (int index = 0; index < 12; index++) begin
        while (cycle < first + index * FRAME - 32) @(posedge clk);
        #(DRIVE / 2);
        link_queue.push_back(P_MAX + index);
      end
    join
    flush_output();
    expect_status(16'h0000, "STATUS after maximum loading");
    if (symbols_out != 12) fail($sformatf("%0d symbols came out, 12 expected", symbols_out));
  endtask

  task automatic test_skip();
    configure(T_TYP, C_A, 1'b0);
    queue_payloads(P_TYP, 6);
    fork
      begin
        frame(F_START, 1'b0);
        frame(F_SKIP, 1'b0);
        frame(F_START, 1'b0);
        frames(F_NONE, 2);
        frame(F_START, 1'b0);
        frames(F_SKIP, 2);
        frames(F_START, 2);
        frame(F_NONE, 1'b0);
        frame(F_START, 1'b0);
        frame(F_SKIP, 1'b0);
      end
      begin
        // a table access runs in the zero frames
        repeat (100) @(posedge clk);
        check_entry(77, table_mem[T_TYP * 128 + 77], "read-back beside zero frames");
      end
    join
    flush_output();
    if (symbols_out != 6 || zero_symbols_out != 4)
      fail($sformatf("%0d symbols and %0d zero symbols came out, 6 and 4 expected", symbols_out,
                     zero_symbols_out));
    if (stored.size() != 0) fail("a skip consumed no symbol, yet symbols are left over");
  endtask

  task automatic test_apply();
    configure(T_TYP, C_A, 1'b0);
    use_payloads(P_TYP, 12);
    traffic_stop = 1'b0;
    fork
      traffic();
      begin
        // first review 10 and second review 5: new coefficients are staged while the old ones
        // run, then applied with one frame, also a zero or an empty one. The next set is
        // written while the apply frame is still on its way to the filter.
        write_coefs(C_B);
        apply_on(F_START, C_B);
        write_coefs(C_A);
        apply_on(F_SKIP, C_A);
        repeat (2 * FRAME) @(posedge clk);
        write_coefs(C_B);
        apply_on(F_NONE, C_B);
        repeat (3 * FRAME) @(posedge clk);

        // every coefficient bit at 1 and then at 0: the bitwise complement of the
        // pass-through, then the pass-through itself
        write_coefs(C_INVERSE);
        apply_on(F_START, C_INVERSE);
        repeat (2 * FRAME) @(posedge clk);
        write_coefs(C_PASS);
        apply_on(F_START, C_PASS);
        repeat (3 * FRAME) @(posedge clk);
        stop_traffic();
      end
    join
    flush_output();
    if (symbols_out < 12 || zero_symbols_out != 1)
      fail($sformatf("%0d symbols and %0d zero symbols came out", symbols_out, zero_symbols_out));
  endtask

  task automatic test_tables();
    logic [22:0] entry;
    configure(T_TYP, C_A, 1'b0);
    for (int edit = 0; edit < 3; edit++) table_states.push_back(T_EDIT1 + edit);
    use_payloads(P_TYP, 12);
    traffic_stop = 1'b0;
    fork
      traffic();
      begin
        for (int edit = 0; edit < 2; edit++) begin
          repeat (2 * FRAME) @(posedge clk);
          edit_entry(edit);
        end
        refused_while_busy();
        check_entry(EDITED[1], table_mem[(T_EDIT1 + 2) * 128 + EDITED[1]],
                    "read-back while running");
        repeat (3 * FRAME) @(posedge clk);
        stop_traffic();
      end
    join
    drain_store();
    for (int edit = 0; edit < 3; edit++)
      check_entry(EDITED[edit], table_mem[(T_EDIT1 + 2) * 128 + EDITED[edit]], "edited entry");
    check_entry(EDITED[0] ^ 1, table_mem[T_TYP * 128 + (EDITED[0] ^ 1)], "neighbour of an edit");

    // subcarrier 0 with a loading, written while stopped and drained
    for (int k = 0; k < 128; k++) begin
      entry = table_mem[T_DC * 128 + k];
      if (entry !== table_mem[(T_EDIT1 + 2) * 128 + k]) write_entry(k, entry, entry[3:0]);
    end
    table_states.delete();
    table_states.push_back(T_DC);
    tables_done = 0;
    tables_issued = 0;
    queue_payloads(P_DC, 2);
    frames(F_START, 2);
    flush_output();
    expect_status(16'h0000, "STATUS after table edits");
  endtask

  // One pre-emphasis edit while running: each symbol sees the old or the new entry.
  task automatic edit_entry(input int edit);
    logic [22:0] entry;
    int frame_number;
    entry = table_mem[(T_EDIT1 + edit) * 128 + EDITED[edit]];
    write(TAB_DATA0, data0_of(entry));
    write(TAB_DATA1, data1_of(entry));
    write(TAB_ADDR, 16'(EDITED[edit]));
    host.post(4'd1, 4'd0, TAB_CMD, 16'h0001, frame_number);
    tables_issued = edit + 1;
    host.drain();
    wait_table_idle();
    tables_done = edit + 1;
  endtask

  // Posts a frame whose byte 3 reaches the node a few cycles into the next real frame.
  task automatic post_into_frame(input logic [7:0] address, input logic [15:0] data);
    int frame_number;
    realtime target;
    host.idle_until_sent();
    while (cycle < grid_edge - 2) @(posedge clk);
    target = $realtime + 4 * period_ns * 1ns;
    do begin
      @(posedge ring_clk);
      #(DRIVE);
    end while ($realtime - DRIVE + 25ns < target);
    host.post(4'd1, 4'd0, address, data, frame_number);
  endtask

  // The third edit is followed by a command while busy, which is refused. Then a read and a
  // write each have a TAB_DATA0 write behind them while busy: the read's result overwrites it,
  // and the write's entry keeps the data copied when it was accepted.
  task automatic refused_while_busy();
    logic [22:0] entry;
    logic [22:0] other;
    logic [15:0] data;
    int frame_number;
    entry = table_mem[(T_EDIT1 + 2) * 128 + EDITED[2]];
    write(TAB_DATA0, data0_of(entry));
    write(TAB_DATA1, data1_of(entry));
    write(TAB_ADDR, 16'(EDITED[2]));
    post_into_frame(TAB_CMD, 16'h0001);
    host.post(4'd1, 4'd0, TAB_CMD, 16'h0002, frame_number);
    tables_issued = 3;
    host.drain();
    wait_table_idle();
    tables_done = 3;
    read(TAB_CMD, data);
    if (data[1] !== 1'b1) fail("a table command while busy was not refused");
    expect_read(TAB_DATA0, data0_of(entry), "TAB_DATA0 after a refused read");

    other = table_mem[T_TYP * 128 + 64];
    write(TAB_ADDR, 16'd64);
    data_write_behind(16'h0002, 16'h1fff);
    expect_read(TAB_DATA0, data0_of(other), "TAB_DATA0 written during a table read");
    expect_read(TAB_DATA1, data1_of(other), "TAB_DATA1 after a table read");
    write(TAB_DATA0, data0_of(entry));
    write(TAB_DATA1, data1_of(entry));
    write(TAB_ADDR, 16'(EDITED[2]));
    data_write_behind(16'h0001, 16'h0aaa);
    expect_read(TAB_DATA0, 16'h0aaa, "TAB_DATA0 written during a table write");
    expect_read(TAB_CMD, 16'h0000, "TAB_CMD after a command taken");
    check_entry(EDITED[2], entry, "entry written beside a TAB_DATA0 write");
  endtask

  // A table command early in a real frame runs at frame cycle 32, so a TAB_DATA0 write one
  // ring frame behind it meets it in flight.
  task automatic data_write_behind(input logic [15:0] command, input logic [15:0] data0);
    int frame_number;
    post_into_frame(TAB_CMD, command);
    host.post(4'd1, 4'd0, TAB_DATA0, data0, frame_number);
    host.drain();
    wait_table_idle();
  endtask

  task automatic test_mismatch();
    parity_across_resets();
    configure(T_TYP, C_A, 1'b0);
    link_queue.push_back(P_TYP);
    frame(F_START, 1'b0);
    flush_output();
    expect_status(16'h0000, "STATUS after a matching symbol");
    mismatch_symbol(P_LONG);
    link_queue.push_back(P_TYP + 1);
    frame(F_START, 1'b0);
    flush_output();
    expect_status(16'h0000, "STATUS after a matching symbol");
    mismatch_symbol(P_SHORT);
    mismatch_symbol(P_OVER);

    // the flag is main-domain state: ring_rst_n alone after an odd number of clears keeps
    // it, and a clear right after the reset works
    link_queue.push_back(P_LONG);
    frame(F_START, 1'b0);
    flush_output();
    expect_status(16'h0002, "STATUS before ring_rst_n");
    ring_reset(5);
    repeat (3) @(posedge ring_clk);
    expect_status(16'h0002, "STATUS kept across ring_rst_n");
    clear_status(16'h0002);
    expect_status(16'h0000, "STATUS after a clear right after ring_rst_n");
    link_queue.push_back(P_TYP + 2);
    frame(F_START, 1'b0);
    flush_output();
    expect_status(16'h0000, "STATUS at the end");
    if (symbols_out != 7) fail($sformatf("%0d symbols came out, 7 expected", symbols_out));
  endtask

  task automatic mismatch_symbol(input int payload);
    link_queue.push_back(payload);
    frame(F_START, 1'b0);
    flush_output();
    expect_status(16'h0002, $sformatf("STATUS after %0d beats", beat_count(payload)));
    clear_status(16'h0002);
    expect_status(16'h0000, "STATUS after the clear");
  endtask

  // PARITY FLAG ACROSS RESETS
  // The ring always writes a correct parity bit, so only an entry that it never wrote can
  // fail the check. Entry 0 keeps what the table held at power-up, and its parity bit, which
  // a ring read returns unchecked, tells whether a real frame sets the flag. The samples of
  // these frames depend on that entry and are not compared.
  task automatic parity_across_resets();
    logic [15:0] data0;
    logic [15:0] data1;
    logic [22:0] entry;
    logic [15:0] flag;
    for (int k = 1; k < 128; k++)
      write_entry(k, table_mem[T_TYP * 128 + k], table_mem[T_TYP * 128 + k][3:0]);
    write(TAB_ADDR, 16'h0000);
    write(TAB_CMD, 16'h0002);
    wait_table_idle();
    read(TAB_DATA0, data0);
    read(TAB_DATA1, data1);
    entry = {data1[15], data1[8:0], data0[12:0]};
    flag = {15'h0000, ^entry};
    $display("NOTE entry 0 at power-up %h, parity %s", entry, flag[0] ? "wrong" : "right");
    checking = 1'b0;
    unchecked_frame();
    host.expect_read(0, STATUS, 16'h0001, flag, "STATUS parity after a frame over entry 0");

    // one clear leaves the clear crossing at an odd count, and the next frame sets the flag
    // again
    write(STATUS, 16'h0001);
    repeat (FRAME) @(posedge clk);
    host.expect_read(0, STATUS, 16'h0001, 16'h0000, "STATUS parity after its clear");
    unchecked_frame();
    host.expect_read(0, STATUS, 16'h0001, flag, "STATUS parity set again");

    // ring_rst_n alone keeps the main domain's flag, and rst_n clears it
    ring_reset(5);
    repeat (3) @(posedge ring_clk);
    host.expect_read(0, STATUS, 16'h0001, flag, "STATUS parity kept across ring_rst_n");
    repeat (FRAME) @(posedge clk);
    host.expect_read(0, STATUS, 16'h0001, flag, "STATUS parity a frame after ring_rst_n");
    main_reset(cycles_of(20ns), 0.5);
    wait_main_ready();
    expect_status(16'h0000, "STATUS after rst_n");
    write_entry(0, table_mem[T_TYP * 128], table_mem[T_TYP * 128][3:0]);
  endtask

  task automatic unchecked_frame();
    link_queue.push_back(P_TYP);
    frame(F_START, 1'b0);
    repeat (FRAME + 90) @(posedge clk);
  endtask

  // Table commands are counted from the last reset of both ends of their crossing.
  int commands = 0;

  task automatic table_command(input int k, input logic [15:0] command);
    write(TAB_ADDR, 16'(k));
    write(TAB_CMD, command);
    wait_table_idle();
    commands = commands + 1;
  endtask

  // The registers then hold what a repeated command would use.
  task automatic scribble(input int k);
    write(TAB_ADDR, 16'(k));
    write(TAB_DATA0, 16'h1ab5);
    write(TAB_DATA1, 16'h0155);
  endtask

  task automatic after_scribble(input int k, input string what);
    expect_read(TAB_DATA0, 16'h1ab5, {what, ": TAB_DATA0 kept"});
    expect_read(TAB_DATA1, 16'h0155, {what, ": TAB_DATA1 kept"});
    check_entry(k, table_mem[T_TYP * 128 + k], {what, ": table entry kept"});
    commands = commands + 1;
  endtask

  // Waits while the ring end and the guard come out of reset.
  task automatic wait_main_ready();
    logic [15:0] data;
    for (int poll = 0; poll < 20; poll++) begin
      read(TAB_CMD, data);
      if (data[0] === 1'b0) return;
    end
    fail("TAB_CMD busy long after rst_n");
  endtask

  // first review 3 and second review 4: rst_n alone repeats no table command, keeps the
  // tables and returns the coefficients to the pass-through
  task automatic test_reset_main();
    logic [15:0] data;
    int frame_number;
    configure(T_TYP, C_A, 1'b0);
    use_payloads(P_TYP, 12);

    // odd count, the last a write: a repeat would write the scribble into entry 20
    traffic_stop = 1'b0;
    fork
      traffic();
      begin
        table_command(3, 16'h0002);
        table_command(9, 16'h0002);
        table_command(9, 16'h0001);
        scribble(20);
        repeat (FRAME / 2) @(posedge clk);
        stop_traffic();
      end
    join
    if (commands % 2 != 1) fail("bench: command count");
    fork
      main_reset(cycles_of(30ns), 0.4);
      begin
        repeat (8) @(posedge clk);
        expect_read(TAB_CMD, 16'h0001, "TAB_CMD busy during rst_n");
        expect_read(STATUS, 16'h0000, "STATUS during rst_n");
      end
    join
    commands = 0;

    // a COEF write and a link beat wait for the first cycle after the reset
    for (int tap = 0; tap < TAPS; tap++)
      host.post(4'd1, 4'd0, COEF0 + 8'(tap), 16'(coef_mem[C_B * 8 + tap]), frame_number);
    host.drain();
    host.gap(4);
    host.idle_until_sent();
    staged_set = C_B;
    wait_main_ready();
    after_scribble(20, "after rst_n, odd, last a write");
    frames(F_START, 2);
    frame(F_START, 1'b1);
    frame(F_START, 1'b0);

    // even count
    traffic_stop = 1'b0;
    fork
      traffic();
      begin
        table_command(11, 16'h0002);
        scribble(30);
        stop_traffic();
      end
    join
    if (commands % 2 != 0) fail("bench: command count");
    fork
      main_reset(cycles_of(80ns), 0.95);
      begin
        repeat (10) @(posedge clk);
        write(TAB_CMD, 16'h0001);
        expect_read(TAB_CMD, 16'h0003, "TAB_CMD refused during rst_n");
      end
    join
    commands = 0;
    wait_main_ready();
    read(TAB_CMD, data);
    if (data[1] !== 1'b1) fail("refused bit lost at the end of rst_n");
    after_scribble(30, "after rst_n, even");

    // odd count again, the last a read: a repeat would load entry 40 into TAB_DATA*
    frames(F_START, 2);
    scribble(40);
    main_reset(cycles_of(15ns), 0.15);
    commands = 0;
    wait_main_ready();
    after_scribble(40, "after rst_n, odd, last a read");
    frames(F_START, 3);
    flush_output();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  // first review 3 and second review 3: ring_rst_n alone repeats no command and copies no
  // cleared shadow, and the main domain runs on with its applied and staged copies
  task automatic test_reset_ring();
    int frame_number;
    configure(T_TYP, C_A, 1'b0);
    use_payloads(P_TYP, 12);

    // TAPS COEF writes before and TAPS - 1 now leave the coefficient crossing at an odd
    // count, and one table read leaves the table crossing odd too
    traffic_stop = 1'b0;
    fork
      traffic();
      begin
        for (int tap = 1; tap < TAPS; tap++) write(COEF0 + 8'(tap), 16'(coef_mem[C_B * 8 + tap]));
        host.gap(4);
        host.idle_until_sent();
        staged_set = C_B;
        table_command(0, 16'h0002);
        host.post(4'd2, 4'd0, COEF0, 16'h0000, frame_number);
        host.gap(1);
        ring_reset(6);
        repeat (3) @(posedge ring_clk);
        ring_after_reset("after ring_rst_n, odd");
        apply_on(F_START, C_B);

        // even counts, and a frame in the first cycle after the reset
        for (int tap = 1; tap < TAPS; tap++) write(COEF0 + 8'(tap), 16'(coef_mem[C_E * 8 + tap]));
        if (TAPS % 2 == 0) write(COEF0 + 8'd1, 16'(coef_mem[C_E * 8 + 1]));
        host.gap(4);
        host.idle_until_sent();
        staged_set = C_E;
        table_command(0, 16'h0002);
        table_command(0, 16'h0002);
        ring_reset(3);
        host.post(4'd1, 4'd0, COEF0 + 8'd1, 16'h0777, frame_number);
        repeat (12) @(posedge ring_clk);
        if (host.returned[frame_number]) fail("a frame cut by the end of ring_rst_n came back");
        host.discard();
        ring_after_reset("after ring_rst_n, even");
        apply_on(F_START, C_E);
        repeat (3 * FRAME) @(posedge clk);
        short_ring_resets();
        stop_traffic();
      end
    join
    flush_output();
    expect_status(16'h0000, "STATUS at the end");
  endtask

  task automatic ring_after_reset(input string what);
    check_coefs(C_PASS, {what, ": shadow"});
    expect_read(TAB_ADDR, 16'h0000, {what, ": TAB_ADDR"});
    expect_read(TAB_DATA0, 16'h0000, {what, ": TAB_DATA0"});
    expect_read(TAB_DATA1, 16'h0000, {what, ": TAB_DATA1"});
    expect_read(TAB_CMD, 16'h0000, {what, ": TAB_CMD"});
    expect_read(STATUS, 16'h0000, {what, ": STATUS"});
  endtask

  // SHORT RING RESETS
  // ring_rst_n pulses between two ring_clk edges. The ring domain still resets, but its ends of
  // the crossings clear only at the next edge, after the main ends may have left reset.
  localparam realtime PULSE = 0.5ns;

  // Posts a unicast write and returns at the edge at which the node takes its byte 3: byte 0
  // goes onto ring_in at the first edge and the node takes it at the second.
  task automatic post_taken(input logic [7:0] address, input logic [15:0] data);
    int frame_number;
    host.idle_until_sent();
    @(posedge ring_clk);
    #(DRIVE);
    host.post(4'd1, 4'd0, address, data, frame_number);
    repeat (5) @(posedge ring_clk);
  endtask

  // Called at a ring edge. The host starts again three ring cycles after the rise.
  task automatic short_ring_reset(input realtime delay);
    #(delay);
    ring_rst_n = 1'b0;
    host.discard();
    #(PULSE);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // A command cut this way is abandoned. Busy must clear and then stay clear for longer than
  // a command takes to run and be acknowledged. A busy that stays set ends the run, since no
  // table command can follow.
  task automatic cut_table_command(input logic [15:0] command, input string what);
    logic [15:0] data;
    int clear_reads;
    post_taken(TAB_CMD, command);
    short_ring_reset(1.0ns);
    clear_reads = 0;
    for (int poll = 0; poll < 8 && clear_reads < 5; poll++) begin
      read(TAB_CMD, data);
      if (data[0] === 1'b0) begin
        clear_reads = clear_reads + 1;
      end else if (clear_reads != 0) begin
        fail($sformatf("%s: TAB_CMD busy again with no command, reads %h", what, data));
        finish();
      end
    end
    if (clear_reads < 5) begin
      fail($sformatf("%s: TAB_CMD reads %h long after a short ring_rst_n", what, data));
      finish();
    end
    ring_after_reset(what);
  endtask

  // One entry written while running, from the given table set
  task automatic running_entry(input int k, input int table_set, input string what);
    logic [22:0] entry;
    entry = table_mem[table_set * 128 + k];
    table_states.push_back(table_set);
    tables_issued = table_states.size() - 1;
    write(TAB_DATA0, data0_of(entry));
    write(TAB_DATA1, data1_of(entry));
    write(TAB_ADDR, 16'(k));
    write(TAB_CMD, 16'h0001);
    wait_table_idle();
    tables_done = tables_issued;
    expect_read(TAB_CMD, 16'h0000, {what, ": TAB_CMD after the write"});
    check_entry(k, entry, what);
  endtask

  // Pulse starts: 1 ns after the edge that takes a TAB_CMD write, 0.4 ns after the edge that
  // follows one that takes a COEF write, and 0.5 ns after an edge with nothing in flight.
  task automatic short_ring_resets();
    logic [22:0] entry;

    // A applied and B staged, then a COEF write of the value it holds, the last of an odd
    // count since the last reset, cut one edge later. B stays staged, and A runs until the
    // apply.
    write_coefs(C_A);
    apply_on(F_START, C_A);
    write_coefs(C_B);
    post_taken(COEF0 + 8'd1, 16'(coef_mem[C_B * 8 + 1]));
    @(posedge ring_clk);
    short_ring_reset(0.4ns);
    ring_after_reset("COEF write cut by a short ring_rst_n");
    repeat (2 * FRAME) @(posedge clk);
    apply_on(F_START, C_B);

    // B applied and A staged at an odd count, with nothing in flight
    write_coefs(C_A);
    if (TAPS % 2 == 0) write(COEF0, 16'(coef_mem[C_A * 8]));
    repeat (40) @(posedge ring_clk);
    short_ring_reset(0.5ns);
    ring_after_reset("short ring_rst_n with A staged");
    repeat (2 * FRAME) @(posedge clk);
    apply_on(F_START, C_A);

    // a table read cut as the first command since the reset, and a write as the third
    write(TAB_ADDR, 16'(EDITED[0]));
    cut_table_command(16'h0002, "table read cut by a short ring_rst_n");
    running_entry(EDITED[0], T_EDIT1, "write after a cut read");
    entry = table_mem[T_TYP * 128 + EDITED[0]];
    write(TAB_DATA0, data0_of(entry));
    write(TAB_DATA1, data1_of(entry));
    table_states.push_back(T_TYP);
    tables_issued = table_states.size() - 1;
    cut_table_command(16'h0001, "table write cut by a short ring_rst_n");
    running_entry(EDITED[0], T_TYP, "write after a cut write");
    repeat (3 * FRAME) @(posedge clk);
  endtask

  task automatic test_backpressure();
    longint since;
    configure(T_TYP, C_A, 1'b0);

    // four complete symbols fill the store, and the fifth waits
    queue_payloads(P_TYP, 12);
    wait (begun == 4 && stored.size() == 4);
    since = cycle;
    while (cycle < since + 150 && begun == 4) @(posedge clk);
    if (begun != 4) fail("a beat of a fifth symbol was taken with four slots full");

    // then bursts with gaps, and the frames take what has arrived
    link_gap_percent = 35;
    fork
      frames(F_START, 12);
      begin
        repeat (300) @(posedge clk);
        link_gap_percent = 80;
        repeat (400) @(posedge clk);
        link_gap_percent = 10;
      end
    join
    flush_output();
    if (symbols_out != 12) fail($sformatf("%0d symbols came out, 12 expected", symbols_out));
  endtask

  // TEST MODE RESETS
  // test_mode bypasses every reset synchronizer, so each domain leaves reset at the first edge
  // after its pin rises instead of two edges later. The run goes through the same resets in
  // the functional mode first, where the synchronizers must still hold.
  task automatic test_test_mode_reset();
    configure(T_TYP, C_A, 1'b0);
    use_payloads(P_TYP, 12);
    frames(F_START, 2);
    reset_edges("functional mode");
    change_mode(1'b1);
    reset_edges("test mode");
    expect_status(16'h0000, "STATUS at the end");
  endtask

  // Both resets are held while the mode changes.
  task automatic change_mode(input bit mode);
    host.drain();
    fork
      begin
        assert_main_reset(0.5);
        repeat (cycles_of(40ns)) @(posedge clk);
        #(DRIVE);
        release_main_reset();
        expect_ready_rise("after the mode change");
      end
      begin
        wait (rst_n === 1'b0);
        @(posedge ring_clk);
        #(DRIVE);
        ring_rst_n = 1'b0;
        host.discard();
        test_mode = mode;
        repeat (2) @(posedge ring_clk);
        #(DRIVE);
        ring_rst_n = 1'b1;
      end
    join
    if (trace) $display("TRACE %0d test_mode %b", cycle, test_mode);
  endtask

  task automatic reset_edges(input string what);
    int frame_number;
    logic [3:0] op;
    logic [3:0] field;
    logic [15:0] data;
    bit came_back;

    // rst_n with a symbol in flight, then a pulse while the link refills the store. lnk_ready
    // falls as rst_n falls and rises after the synchronizer's edges.
    frame(F_START, 1'b0);
    repeat (FRAME) @(posedge clk);
    assert_main_reset(0.3);
    repeat (cycles_of(15ns)) @(posedge clk);
    #(DRIVE);
    release_main_reset();
    expect_ready_rise({what, ", after rst_n"});
    repeat (3) @(posedge clk);
    #(DRIVE);
    if (lnk_ready !== 1'b1) fail({what, ": lnk_ready low with the store empty"});
    #(0.4 * period_ns * 1ns - DRIVE);
    fork
      drop_main_reset();
      begin
        #1ps;
        if (lnk_ready !== 1'b0) fail({what, ": lnk_ready still high after rst_n fell"});
      end
    join
    repeat (4) @(posedge clk);
    #(DRIVE);
    release_main_reset();
    expect_ready_rise({what, ", after a short rst_n"});

    // A TAB_CMD read whose data is taken at the first ring edge after rst_n rises sees the
    // ring domain's copy of rst_n, which reads busy only without test_mode.
    host.drain();
    assert_main_reset(0.6);
    @(posedge ring_clk);
    #(DRIVE);
    host.post(4'd2, 4'd0, TAB_CMD, 16'h0000, frame_number);
    repeat (3) @(posedge ring_clk);
    #(DRIVE);
    release_main_reset();
    fork
      expect_ready_rise({what, ", after rst_n between ring edges"});
      host.collect(frame_number, op, field, data, came_back);
    join
    if (data[0] !== !test_mode)
      fail($sformatf("%s: TAB_CMD read busy %b at the first ring edge after rst_n", what,
                     data[0]));

    // ring_out goes idle as ring_rst_n falls in the middle of a frame, and a frame whose
    // first byte reaches the node at the first ring edge after the release is taken only
    // with test_mode.
    host.post(4'd2, 4'd0, INFO, 16'h0000, frame_number);
    for (int edges = 0; edges < 8 && ring_out[8] !== 1'b1; edges++) begin
      @(posedge ring_clk);
      #(DRIVE);
    end
    if (ring_out[8] !== 1'b1) fail({what, ": no frame at ring_out"});
    #1ns;
    ring_rst_n = 1'b0;
    #1ps;
    if (ring_out !== 9'h000) fail({what, ": ring_out not idle as ring_rst_n fell"});
    host.discard();
    repeat (2) @(posedge ring_clk);
    #(DRIVE);
    host.post(4'd1, 4'd0, TAB_ADDR, 16'h005a, frame_number);
    @(posedge ring_clk);
    #(DRIVE);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    if (test_mode && !host.returned[frame_number])
      fail({what, ": a frame at the first ring edge after ring_rst_n was lost"});
    if (!test_mode && host.returned[frame_number])
      fail({what, ": a frame at the first ring edge after ring_rst_n came back"});
    host.discard();
    expect_read(TAB_ADDR, test_mode ? 16'h005a : 16'h0000, {what, ": TAB_ADDR after ring_rst_n"});

    // both crossings work again, and symbols come out on the pass-through
    check_entry(5, table_mem[T_TYP * 128 + 5], {what, ": table read after the resets"});
    frames(F_START, 2);
    flush_output();
  endtask

  // Edges from the release of rst_n until lnk_ready is high: the ready flop's own edge, after
  // two synchronizer edges without test_mode. Called as rst_n rises. A link that stays shut
  // ends the run, since no symbol can follow.
  task automatic expect_ready_rise(input string what);
    int expected;
    expected = test_mode ? 1 : 3;
    while (lnk_ready !== 1'b1 && cycle <= rise_edge + 8) begin
      @(posedge clk);
      #(DRIVE);
    end
    if (lnk_ready !== 1'b1) begin
      fail($sformatf("%s: lnk_ready still low %0d edges after rst_n rose", what,
                     cycle - rise_edge));
      finish();
    end else if (cycle - rise_edge != expected)
      fail($sformatf("%s: lnk_ready rose %0d edges after rst_n, %0d expected with test_mode %b",
                     what, cycle - rise_edge, expected, test_mode));
  endtask

  // STEADY WORKLOAD
  // The top's low subband at typical loading: its table set, its 16 payloads and one symbol a
  // frame on the link, 24 beats back to back and then 12 idle cycles, as the splitter feeds
  // one engine of four. That table set repeats most fields from one entry to the next, so it
  // loads in the fewest ring frames.
  localparam int T_LANE = 8;
  localparam int P_LANE = 32;
  localparam int LANE_PAYLOADS = 16;
  localparam int STEADY_SYMBOLS = 1000;
  localparam int STEADY_SETTLE = 2;     // output symbols before the window opens
  localparam int STEADY_FRAMES = STEADY_SYMBOLS - 8;

  bit steady_counting = 1'b0;
  longint steady_cycles = 0;
  longint steady_valid = 0;
  longint steady_taken = 0;
  longint steady_sofs = 0;
  longint last_sof_edge = -1;

  always @(posedge clk) begin
    if (smp_sof === 1'b1) last_sof_edge = cycle;
    if (steady_counting) begin
      steady_cycles = steady_cycles + 1;
      if (lnk_valid === 1'b1) steady_valid = steady_valid + 1;
      if (lnk_valid === 1'b1 && lnk_ready === 1'b1) steady_taken = steady_taken + 1;
      if (smp_sof === 1'b1) steady_sofs = steady_sofs + 1;
    end
  end

  // Entries go back to back, with TAB_DATA0 and TAB_DATA1 sent only where they change. A read
  // of TAB_CMD as late behind the last command as the next command could come must find it
  // neither busy nor refused.
  task automatic stream_table(input int table_set);
    logic [22:0] entry;
    logic [15:0] data0;
    logic [15:0] data1;
    logic [15:0] held0;
    logic [15:0] held1;
    logic [15:0] data;
    int frame_number;
    held0 = 16'hffff;
    held1 = 16'hffff;
    for (int k = 0; k < 128; k++) begin
      entry = table_mem[table_set * 128 + k];
      data0 = data0_of(entry);
      data1 = {7'b0000000, entry[21:13]};
      if (data0 != held0) host.post(4'd1, 4'd0, TAB_DATA0, data0, frame_number);
      if (data1 != held1) host.post(4'd1, 4'd0, TAB_DATA1, data1, frame_number);
      held0 = data0;
      held1 = data1;
      host.post(4'd1, 4'd0, TAB_ADDR, 16'(k), frame_number);
      host.post(4'd1, 4'd0, TAB_CMD, 16'h0001, frame_number);
    end
    host.gap(4);
    read(TAB_CMD, data);
    if (data[1:0] !== 2'b00) fail($sformatf("TAB_CMD reads %h behind the last entry", data));
    table_states.delete();
    table_states.push_back(table_set);
    tables_done = 0;
    tables_issued = 0;
  endtask

  task automatic test_steady_workload();
    longint first;
    realtime window_start;
    realtime window_end;
    stream_table(T_LANE);
    write_coefs(C_A);
    frame(F_NONE, 1'b1);
    if (trace) $display("TRACE %0d configured", cycle);

    // Each symbol is queued at the start of the frame before its own, and must be complete
    // when its frame starts.
    start_waits = 1'b0;
    while (grid_edge <= cycle + 2 * FRAME) grid_edge = grid_edge + FRAME;
    first = grid_edge;
    fork
      frames(F_START, STEADY_SYMBOLS);
      for (int index = 0; index < STEADY_SYMBOLS; index++) begin
        while (cycle < first + (index - 1) * FRAME) @(posedge clk);
        #(DRIVE / 2);
        link_queue.push_back(P_LANE + index % LANE_PAYLOADS);
      end
      begin
        wait (symbols_out >= STEADY_SETTLE);
        do begin
          @(posedge clk);
          #(DRIVE);
        end while (last_sof_edge != cycle);
        window_start = $realtime - DRIVE;
        steady_counting = 1'b1;
        repeat (STEADY_FRAMES * FRAME) @(posedge clk);
        #(DRIVE);
        steady_counting = 1'b0;
        window_end = $realtime - DRIVE;
        if (last_sof_edge != cycle) fail("the steady window does not end on a frame");
      end
    join
    flush_output();
    expect_status(16'h0000, "STATUS after the steady workload");
    if (symbols_out != STEADY_SYMBOLS)
      fail($sformatf("%0d symbols came out, %0d expected", symbols_out, STEADY_SYMBOLS));
    if (steady_sofs != STEADY_FRAMES)
      fail($sformatf("%0d symbols in a window of %0d frames", steady_sofs, STEADY_FRAMES));
    if (steady_taken != 24 * STEADY_FRAMES)
      fail($sformatf("%0d beats taken in a window of %0d frames", steady_taken, STEADY_FRAMES));

    $display("FIGURE power_start_ns %0.1f", window_start);
    $display("FIGURE power_end_ns %0.1f", window_end);
    $display("NOTE steady window %0.1f to %0.1f ns, %0d cycles", window_start, window_end,
             steady_cycles);
    $display("NOTE lnk_valid high %0.2f%%, beats taken %0.2f%%, %0d symbols out",
             100.0 * real'(steady_valid) / real'(steady_cycles),
             100.0 * real'(steady_taken) / real'(steady_cycles), steady_sofs);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "typical";
    trace = $test$plusargs("trace");
    $display("NOTE engine run %s, clock period %0.4f ns", test, period_ns);
    power_up();
    case (test)
      "typical": test_typical();
      "maxload": test_maxload();
      "skip": test_skip();
      "apply": test_apply();
      "tables": test_tables();
      "mismatch": test_mismatch();
      "reset_main": test_reset_main();
      "steady_workload": test_steady_workload();
      "reset_ring": test_reset_ring();
      "backpressure": test_backpressure();
      "test_mode_reset": test_test_mode_reset();
      default: fail({"unknown test ", test});
    endcase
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
