// Latency from each engine's output ports to the DAC pins, with the engines replaced by stand-ins.
module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_pkg::*;

  localparam int LIMIT = 7;
  localparam int SEARCH = 16;           // cycles watched for a marked beat
  localparam int COMMAND_TIMEOUT = 400; // cycles for a ring command to reach its engine
  localparam int IDLE_CYCLES = 48;      // a symbol's 36 beats and the pipeline behind them
  localparam realtime DRIVE = 50ps;     // inputs change this long after the clock edge

  // Command addresses of the stand-ins
  localparam logic [7:0] SEND_BEAT = 8'h70;
  localparam logic [7:0] ARM_TAIL = 8'h71;
  localparam logic [7:0] CLEAR_TAIL = 8'h72;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  real period_ns;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    high = period_ns * 0.5ns;
    low = period_ns * 1ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    #1.713ns;
    forever begin
      ring_clk = 1'b1;
      #2.5ns;
      ring_clk = 1'b0;
      #2.5ns;
    end
  end

  always #5ns scan_clk = ~scan_clk;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   ring_in = 9'h000;
  logic [8:0]   ring_out;
  logic [22:0]  scan_out;
  logic         bs_ready;
  logic [255:0] dac_a;
  logic [255:0] dac_b;
  logic [3:0]   dac_sof;
  logic         dac_valid;

  dmt_tx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_clk   (scan_clk),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (23'd0),
    .scan_out   (scan_out),
    .bs_data    (256'd0),
    .bs_valid   (1'b0),
    .bs_sof     (1'b0),
    .bs_ready   (bs_ready),
    .dac_a      (dac_a),
    .dac_b      (dac_b),
    .dac_sof    (dac_sof),
    .dac_valid  (dac_valid)
  );

  // MARKER VALUES
  // Sample i of a beat or tail is base + i. The bases keep every sum inside the DAC range,
  // so nothing clips.
  function automatic int beat_base(int engine);
    return 8 + 12 * engine;
  endfunction

  function automatic int tail_base(int engine);
    return -(40 + 6 * engine);
  endfunction

  function automatic string engine_name(int engine);
    return $sformatf("%s%0d", engine < 4 ? "lo" : "hi", engine % 4);
  endfunction

  int errors = 0;

  // RING COMMANDS
  // Engine e is ring node e + 1, behind the top's node. The task returns in the time step
  // in which the stand-in carries the command out, which for a beat is the clock edge
  // that puts it on the ports.
  task automatic send_command(int engine, logic [7:0] address, int base);
    int unsigned previous;
    bit arrived;
    previous = latency_check_pkg::done;
    @(posedge ring_clk);
    #(DRIVE);
    ring_in = {1'b1, 4'(engine + 1), 4'd1};
    @(posedge ring_clk);
    #(DRIVE);
    ring_in = {1'b0, address};
    @(posedge ring_clk);
    #(DRIVE);
    ring_in = {1'b0, 8'(base)};
    @(posedge ring_clk);
    #(DRIVE);
    ring_in = 9'h000;

    arrived = 1'b0;
    fork
      begin
        wait (latency_check_pkg::done != previous);
        arrived = 1'b1;
      end
      begin
        repeat (COMMAND_TIMEOUT) @(posedge clk);
      end
    join_any
    disable fork;
    if (!arrived) begin
      $error("latency: command 0x%02h to %s never reached its ports", address, engine_name(engine));
      errors++;
    end
  endtask

  // MEASUREMENT
  // Watches the DAC pins after the last marked beat until its slot shows the expected
  // samples with dac_sof, and returns the whole cycles between the two clock edges.
  // Every other slot must stay zero meanwhile.
  task automatic measure(int engine, int slot, int expected [8], string what, output int cycles);
    realtime start;
    bit negate;
    start = latency_check_pkg::beat_time;
    negate = engine >= 4;
    cycles = -1;
    for (int n = 0; n < SEARCH && cycles < 0; n++) begin
      bit match;
      bit zero;
      @(negedge clk);
      match = dac_sof[slot];
      zero = 1'b1;
      for (int i = 0; i < 8; i++) begin
        int a;
        int b;
        a = $signed(dac_a[64*slot + 8*i +: 8]);
        b = $signed(dac_b[64*slot + 8*i +: 8]);
        match &= a == expected[i] && b == (negate ? -expected[i] : expected[i]);
        zero &= a == 0 && b == 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (k != slot && (dac_a[64*k +: 64] != '0 || dac_b[64*k +: 64] != '0 || dac_sof[k])) begin
          $error("latency: %s of %s appeared in slot %0d", what, engine_name(engine), k);
          errors++;
        end
      end
      if (match) begin
        cycles = int'(($realtime - start) / (period_ns * 1ns) - 0.5);
      end else if (!zero) begin
        $error("latency: %s of %s gave a wrong value in slot %0d", what, engine_name(engine), slot);
        errors++;
      end
    end
    if (cycles < 0) begin
      $error("latency: %s of %s not seen within %0d cycles", what, engine_name(engine), SEARCH);
      errors++;
    end
  endtask

  // SEQUENCE
  int sample_cycles [8];
  int tail_cycles [8];

  initial begin
    int expected [8];
    int figure;
    bit equal;

    repeat (64) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // Samples, with every tail zero
    for (int e = 0; e < 8; e++) begin
      for (int i = 0; i < 8; i++) begin
        expected[i] = beat_base(e) + i;
      end
      send_command(e, SEND_BEAT, beat_base(e));
      measure(e, e % 4, expected, "samples", sample_cycles[e]);
      repeat (IDLE_CYCLES) @(posedge clk);
    end

    // Tails, added to the first beat of the next slot of the same subband. The armed tail
    // reaches the port one cycle ahead of that beat.
    for (int e = 0; e < 8; e++) begin
      int next;
      next = (e & 4) | ((e + 1) & 3);
      for (int i = 0; i < 8; i++) begin
        expected[i] = beat_base(next) + i + (i < TAPS - 1 ? tail_base(e) + i : 0);
      end
      send_command(e, ARM_TAIL, tail_base(e));
      send_command(next, SEND_BEAT, beat_base(next));
      measure(e, next % 4, expected, "tail", tail_cycles[e]);
      send_command(e, CLEAR_TAIL, 0);
      repeat (IDLE_CYCLES) @(posedge clk);
    end

    // RESULT
    figure = sample_cycles[0];
    equal = 1'b1;
    for (int e = 0; e < 8; e++) begin
      $display("latency: %s samples %0d tail %0d cycles", engine_name(e), sample_cycles[e], tail_cycles[e]);
      equal &= sample_cycles[e] == sample_cycles[0] && tail_cycles[e] == sample_cycles[0];
      figure = sample_cycles[e] > figure ? sample_cycles[e] : figure;
      figure = tail_cycles[e] > figure ? tail_cycles[e] : figure;
    end
    $display("FIGURE latency_cycles %0d", figure);
    if (!equal) begin
      $error("latency: not equal for every engine and for samples and tails");
      errors++;
    end
    if (figure > LIMIT) begin
      $error("latency: %0d cycles is above the limit of %0d", figure, LIMIT);
      errors++;
    end
    if (errors != 0) begin
      $error("latency: FAIL");
    end else begin
      $display("latency: PASS");
    end
    $finish;
  end

endmodule
