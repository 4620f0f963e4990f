// Four-state check of the engine's control outputs after reset, with every memory unknown.
module xprop_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_pkg::*;

  localparam int RESET_CYCLES = 64;     // covers nine ring clock cycles
  localparam int CHECK_CYCLES = 400;
  localparam int TAIL_BITS = OUTPUT_WIDTH * (TAPS - 1);
  localparam realtime DRIVE = 50ps;     // inputs change this long after the clock edge

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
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

  // The ring clock starts at an odd offset, so its edges do not line up with the main clock.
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
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [8:0]             ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   lnk_ready;
  logic [79:0]            smp_data;
  logic                   smp_sof;
  logic [TAIL_BITS-1:0]   tail_data;

  dmt_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (9'h000),
    .ring_out   (ring_out),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out),
    .sym_start  (1'b0),
    .sym_skip   (1'b0),
    .sym_apply  (1'b0),
    .lnk_data   (32'd0),
    .lnk_valid  (1'b0),
    .lnk_last   (1'b0),
    .lnk_ready  (lnk_ready),
    .smp_data   (smp_data),
    .smp_sof    (smp_sof),
    .tail_data  (tail_data)
  );

  // CHECK
  // Outputs are sampled in the middle of each main clock cycle.
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"lnk_ready", "smp_sof", "ring_out", "smp_data", "tail_data"};

  int unknown_cycles [OUTPUTS];
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown[0] = $isunknown(lnk_ready);
      unknown[1] = $isunknown(smp_sof);
      unknown[2] = $isunknown(ring_out);
      unknown[3] = $isunknown(smp_data);
      unknown[4] = $isunknown(tail_data);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) begin
            $display("xprop: %s unknown at cycle %0d after reset release", NAMES[i], checked);
          end
          unknown_cycles[i]++;
        end
      end
      checked++;
    end
  end

  // SEQUENCE
  initial begin
    int failures;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    #(DRIVE);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xprop: %s unknown in %0d of %0d cycles", NAMES[i], unknown_cycles[i], checked);
      failures += unknown_cycles[i];
    end
    if (failures != 0) begin
      $error("xprop dmt_engine: FAIL");
    end else begin
      $display("xprop dmt_engine: PASS");
    end
    $finish;
  end

endmodule
