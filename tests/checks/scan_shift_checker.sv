// Shifts a pseudo-random pattern through every scan chain and compares what leaves each one.
module scan_shift_checker #(
  parameter int    CHAINS = 9,
  parameter string LEVEL = "dmt_engine"
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;
  localparam int WINDOW = 128;          // bits compared at each scan output

  // CHAIN TABLE
  // Lengths and inversions come from the netlist's trace, one plusarg each.
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  initial begin
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan %s: the chain table holds %0d chains, the design has %0d", LEVEL, chains, CHAINS);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan %s: no length for chain %0d", LEVEL, chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "scan %s: no inversion for chain %0d", LEVEL, chain);
      end
      invert[chain] = value[0];
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
    end
  end

  // PATTERNS
  // Each chain takes its own phase of one maximal-length sequence (x^31 + x^28 + 1).
  // Two phases of it, or one phase and the complement of another, differ within
  // any 32 bits, so a chain one flop short or long, inverted wrongly or swapped
  // with another fails the comparison.
  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT
  // Each cycle drives scan_in, samples scan_out a quarter period before the rising edge and
  // compares it with the bit that entered the chain its length in cycles before.
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    logic [30:0] state [CHAINS];
    bit          history [CHAINS][];
    int          failures;

    scan_clk = 1'b0;
    scan_in = '0;
    #(PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h2b4d_9c17 ^ (31'(chain + 1) * 31'h0932_7e55);
      history[chain] = new[cycles];
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = state[chain][30];
        scan_in[chain] = state[chain][30];
        state[chain] = advance(state[chain]);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = cycle - length[chain];
        if (entered >= 0 && entered < WINDOW) begin
          automatic logic expected = history[chain][entered] ^ invert[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string polarity = invert[chain] ? "inverted" : "true";
      if (wrong[chain] == 0) begin
        $display("scan %s chain %0d: %0d flops, %s, %0d of %0d bits out after exactly %0d cycles",
                 LEVEL, chain, length[chain], polarity, WINDOW, WINDOW, length[chain]);
      end else begin
        $display("scan %s chain %0d: %0d flops, %s, %0d of %0d bits wrong (%0d unknown), the first in cycle %0d",
                 LEVEL, chain, length[chain], polarity, wrong[chain], WINDOW, unknown[chain], first_wrong[chain]);
        failures++;
      end
    end
    $display("scan %s: %0d chains, %0d cycles of %0.0f ns", LEVEL, CHAINS, cycles, PERIOD / 1ns);
    if (failures != 0) begin
      $error("scan %s: FAIL", LEVEL);
    end else begin
      $display("scan %s: PASS", LEVEL);
    end
    $finish;
  end

endmodule
