// State shared by the engine stand-ins and the latency bench.
package latency_check_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned done = 0;          // commands carried out by any stand-in
  realtime beat_time = 0ns;       // clock edge of the last marked beat at an engine port
  bit tail_due = 1'b0;            // armed tails change at the next clock edge

endpackage
