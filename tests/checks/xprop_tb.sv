// Four-state check of the block's control outputs after reset, with every memory unknown.
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 64;     // covers nine ring clock cycles
  localparam int CHECK_CYCLES = 400;
  localparam realtime DRIVE = 50ps;     // inputs change this long after the clock edge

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

  always #5ns scan_clk = ~scan_clk;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
    .ring_in    (9'h000),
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

  // CHECK
  // Outputs are sampled in the middle of each main clock cycle. The DAC lanes must also
  // be zero, because the lane never starts here.
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"bs_ready", "dac_valid", "dac_sof", "ring_out", "dac_a", "dac_b"};

  int unknown_cycles [OUTPUTS];
  int nonzero_cycles = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown[0] = $isunknown(bs_ready);
      unknown[1] = $isunknown(dac_valid);
      unknown[2] = $isunknown(dac_sof);
      unknown[3] = $isunknown(ring_out);
      unknown[4] = $isunknown(dac_a);
      unknown[5] = $isunknown(dac_b);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) begin
            $display("xprop: %s unknown at cycle %0d after reset release", NAMES[i], checked);
          end
          unknown_cycles[i]++;
        end
      end
      if (!unknown[4] && !unknown[5] && (dac_a != '0 || dac_b != '0)) begin
        if (nonzero_cycles == 0) begin
          $display("xprop: DAC lanes not zero at cycle %0d after reset release", checked);
        end
        nonzero_cycles++;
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

    failures = nonzero_cycles;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xprop: %s unknown in %0d of %0d cycles", NAMES[i], unknown_cycles[i], checked);
      failures += unknown_cycles[i];
    end
    if (failures != 0) begin
      $error("xprop dmt_tx: FAIL");
    end else begin
      $display("xprop dmt_tx: PASS");
    end
    $finish;
  end

endmodule
