--- a/tb/dmt_engine_tb.sv
+++ b/tb/dmt_engine_tb.sv
@@ -31,6 +31,7 @@
   localparam int EXPECT_LINES = 37;
   localparam int PAYLOAD_LINES = 33;
   localparam int TAIL_BITS = OUTPUT_WIDTH * (TAPS - 1);
+  localparam string VECTORS = "build/eco/src/tests/cases";   // the patched copy's vectors
 
   // REGISTERS
   localparam logic [7:0] COEF0 = 8'h00;
@@ -137,15 +138,17 @@
   logic [31:0] payload_mem [PAYLOADS * PAYLOAD_LINES];
   logic [39:0] case_mem [CASES];
   logic [79:0] expect_mem [CASES * EXPECT_LINES];
+  logic [255:0] sum_mem [CASES * EXPECT_LINES];
   int case_of [longint];
 
   initial begin
     longint key;
-    $readmemh("tests/cases/tables.hex", table_mem);
-    $readmemh("tests/cases/coefs.hex", coef_mem);
-    $readmemh("tests/cases/payloads.hex", payload_mem);
-    $readmemh("tests/cases/cases.hex", case_mem);
-    $readmemh("tests/cases/expect.hex", expect_mem);
+    $readmemh({VECTORS, "/tables.hex"}, table_mem);
+    $readmemh({VECTORS, "/coefs.hex"}, coef_mem);
+    $readmemh({VECTORS, "/payloads.hex"}, payload_mem);
+    $readmemh({VECTORS, "/cases.hex"}, case_mem);
+    $readmemh({VECTORS, "/expect.hex"}, expect_mem);
+    $readmemh({VECTORS, "/sums.hex"}, sum_mem);
     for (int index = 0; index < CASES && case_mem[index][39:36] === 4'h1; index++) begin
       key = case_key(case_mem[index][15:0], case_mem[index][23:16], case_mem[index][31:24]);
       if (!case_of.exists(key)) case_of[key] = index;
@@ -526,11 +529,51 @@
     end
   end
 
+  // ROUNDING
+  // Each sample and tail is held to round-to-nearest with symmetric saturation against the
+  // filter sum that the model gives for it. Unsaturated samples add to the mean error.
+  localparam longint ROUNDING_HIGH = 511 * 8192 + 4096;
+  longint error_sum = 0;        // in steps of 1/8192 LSB
+  int error_count = 0;
+  int ties_up = 0;              // positive sums halfway between two samples
+  int ties_down = 0;            // negative ones
+  int saturated_high = 0;
+  int saturated_low = 0;
+
+  function automatic longint sum_of(input int case_index, input int line, input int field);
+    return longint'($signed(sum_mem[case_index * EXPECT_LINES + line][32 * field +: 32]));
+  endfunction
+
+  function automatic void measure(input longint total, input int sample, input string what);
+    longint want;
+    want = (total + 4096) >>> 13;
+    if (want > 511) want = 511;
+    if (want < -511) want = -511;
+    if (sample != want)
+      fail($sformatf("%s %0d for the sum %0d, round-to-nearest gives %0d", what, sample, total,
+                     want));
+    if (total >= ROUNDING_HIGH) saturated_high = saturated_high + 1;
+    else if (total < -ROUNDING_HIGH) saturated_low = saturated_low + 1;
+    else begin
+      error_sum = error_sum + longint'(sample) * 8192 - total;
+      error_count = error_count + 1;
+    end
+    if ((total & 8191) == 4096) begin
+      if (total > 0) ties_up = ties_up + 1;
+      else ties_down = ties_down + 1;
+    end
+  endfunction
+
   function automatic void check_beat();
     logic [79:0] want;
     for (int index = 0; index < 4; index++) begin
       if (alive[index] && smp_data !== expected_beat(index, beat)) alive[index] = 1'b0;
     end
+    if (alive != 0 && !current.zero) begin
+      for (int sample = 0; sample < 8; sample++)
+        measure(sum_of(current.cases[first_alive()], beat, sample),
+                $signed(smp_data[10 * sample +: 10]), "sample");
+    end
     if (alive == 0 && !reported) begin
       reported = 1'b1;
       want = expected_beat(0, beat);
@@ -545,8 +588,12 @@
     if (beat == 8) begin
       tail_edge = cycle;
       tail_next = '0;
-      if (!current.zero)
+      if (!current.zero) begin
         tail_next = TAIL_BITS'(expect_mem[current.cases[first_alive()] * EXPECT_LINES + 36]);
+        for (int tap = 0; tap < TAPS - 1; tap++)
+          measure(sum_of(current.cases[first_alive()], 36, tap), $signed(tail_next[10 * tap +: 10]),
+                  "tail");
+      end
     end
     beat = beat + 1;
     if (beat == FRAME) begin
@@ -867,6 +914,33 @@
     if (symbols_out != 12) fail($sformatf("%0d symbols came out, 12 expected", symbols_out));
   endtask
 
+  // Pass-through coefficients make one sum in eight a tie, and the hot set saturates both ways.
+  // The mean error of the unsaturated samples must lie within the specification's bound,
+  // 1/16 + 1.2 / sqrt(N) LSB over N samples.
+  task automatic test_rounding();
+    real mean;
+    real bound;
+    configure(T_TYP, C_PASS, 1'b0);
+    queue_payloads(P_TYP, 10);
+    frames(F_START, 10);
+    flush_output();
+    configure(T_MAX, C_HOT, 1'b1);
+    queue_payloads(P_MAX, 4);
+    frames(F_START, 4);
+    flush_output();
+    if (symbols_out != 14) fail($sformatf("%0d symbols came out, 14 expected", symbols_out));
+    mean = real'(error_sum) / 8192.0 / real'(error_count);
+    bound = 1.0 / 16.0 + 1.2 / $sqrt(real'(error_count));
+    $display("NOTE rounding: mean error %0.4f LSB over %0d samples, bound %0.4f LSB", mean,
+             error_count, bound);
+    $display("NOTE rounding: ties %0d up and %0d down, saturated %0d high and %0d low", ties_up,
+             ties_down, saturated_high, saturated_low);
+    if (ties_up == 0 || ties_down == 0) fail("no tie of each sign");
+    if (saturated_high == 0 || saturated_low == 0) fail("no saturation at each bound");
+    if (error_count == 0 || mean > bound || mean < -bound)
+      fail($sformatf("mean error %0.4f LSB outside %0.4f LSB", mean, bound));
+  endtask
+
   task automatic test_skip();
     configure(T_TYP, C_A, 1'b0);
     queue_payloads(P_TYP, 6);
@@ -1437,6 +1511,7 @@
     power_up();
     case (test)
       "typical": test_typical();
+      "rounding": test_rounding();
       "maxload": test_maxload();
       "skip": test_skip();
       "apply": test_apply();
--- a/designs/dmt_engine.json
+++ b/designs/dmt_engine.json
@@ -1,48 +1,48 @@
 {
   "top": "dmt_engine",
   "files": [
-    "rtl/common/dmt_pkg.sv",
-    "rtl/engine/dmt_twiddle_pkg.sv",
-    "rtl/common/dmt_clock_gate.sv",
-    "rtl/common/dmt_clock_mux.sv",
-    "rtl/common/dmt_regfile.sv",
-    "rtl/common/dmt_reset_sync.sv",
-    "rtl/common/dmt_ring_framer.sv",
-    "rtl/common/dmt_sync.sv",
-    "rtl/common/dmt_table_ram.sv",
-    "rtl/common/dmt_toggle_receiver.sv",
-    "rtl/common/dmt_xdomain_guard.sv",
-    "rtl/engine/dmt_backend.sv",
-    "rtl/engine/dmt_carry_save.sv",
-    "rtl/engine/dmt_coef_stage.sv",
-    "rtl/engine/dmt_dft4.sv",
-    "rtl/engine/dmt_engine.sv",
-    "rtl/engine/dmt_engine_ctrl.sv",
-    "rtl/engine/dmt_engine_ring_node.sv",
-    "rtl/engine/dmt_engine_status.sv",
-    "rtl/engine/dmt_frontend.sv",
-    "rtl/engine/dmt_link_rx.sv",
-    "rtl/engine/dmt_pair_buffer.sv",
-    "rtl/engine/dmt_pair_control.sv",
-    "rtl/engine/dmt_pair_former.sv",
-    "rtl/engine/dmt_pre_emphasis.sv",
-    "rtl/engine/dmt_prefix_reader.sv",
-    "rtl/engine/dmt_qam_mapper.sv",
-    "rtl/engine/dmt_quantizer.sv",
-    "rtl/engine/dmt_reorder_write.sv",
-    "rtl/engine/dmt_sdf32.sv",
-    "rtl/engine/dmt_sdf_delay.sv",
-    "rtl/engine/dmt_sdf_stage.sv",
-    "rtl/engine/dmt_step_twiddle.sv",
-    "rtl/engine/dmt_stitch_filter.sv",
-    "rtl/engine/dmt_stitch_lane.sv",
-    "rtl/engine/dmt_stitch_product.sv",
-    "rtl/engine/dmt_stitch_tail.sv",
-    "rtl/engine/dmt_tables.sv",
-    "rtl/engine/dmt_transform.sv",
-    "rtl/engine/dmt_twiddle_mult.sv",
-    "rtl/engine/dmt_twiddle_octant.sv",
-    "rtl/engine/dmt_unpacker.sv"
+    "build/eco/src/rtl/common/dmt_pkg.sv",
+    "build/eco/src/rtl/engine/dmt_twiddle_pkg.sv",
+    "build/eco/src/rtl/common/dmt_clock_gate.sv",
+    "build/eco/src/rtl/common/dmt_clock_mux.sv",
+    "build/eco/src/rtl/common/dmt_regfile.sv",
+    "build/eco/src/rtl/common/dmt_reset_sync.sv",
+    "build/eco/src/rtl/common/dmt_ring_framer.sv",
+    "build/eco/src/rtl/common/dmt_sync.sv",
+    "build/eco/src/rtl/common/dmt_table_ram.sv",
+    "build/eco/src/rtl/common/dmt_toggle_receiver.sv",
+    "build/eco/src/rtl/common/dmt_xdomain_guard.sv",
+    "build/eco/src/rtl/engine/dmt_backend.sv",
+    "build/eco/src/rtl/engine/dmt_carry_save.sv",
+    "build/eco/src/rtl/engine/dmt_coef_stage.sv",
+    "build/eco/src/rtl/engine/dmt_dft4.sv",
+    "build/eco/src/rtl/engine/dmt_engine.sv",
+    "build/eco/src/rtl/engine/dmt_engine_ctrl.sv",
+    "build/eco/src/rtl/engine/dmt_engine_ring_node.sv",
+    "build/eco/src/rtl/engine/dmt_engine_status.sv",
+    "build/eco/src/rtl/engine/dmt_frontend.sv",
+    "build/eco/src/rtl/engine/dmt_link_rx.sv",
+    "build/eco/src/rtl/engine/dmt_pair_buffer.sv",
+    "build/eco/src/rtl/engine/dmt_pair_control.sv",
+    "build/eco/src/rtl/engine/dmt_pair_former.sv",
+    "build/eco/src/rtl/engine/dmt_pre_emphasis.sv",
+    "build/eco/src/rtl/engine/dmt_prefix_reader.sv",
+    "build/eco/src/rtl/engine/dmt_qam_mapper.sv",
+    "build/eco/src/rtl/engine/dmt_quantizer.sv",
+    "build/eco/src/rtl/engine/dmt_reorder_write.sv",
+    "build/eco/src/rtl/engine/dmt_sdf32.sv",
+    "build/eco/src/rtl/engine/dmt_sdf_delay.sv",
+    "build/eco/src/rtl/engine/dmt_sdf_stage.sv",
+    "build/eco/src/rtl/engine/dmt_step_twiddle.sv",
+    "build/eco/src/rtl/engine/dmt_stitch_filter.sv",
+    "build/eco/src/rtl/engine/dmt_stitch_lane.sv",
+    "build/eco/src/rtl/engine/dmt_stitch_product.sv",
+    "build/eco/src/rtl/engine/dmt_stitch_tail.sv",
+    "build/eco/src/rtl/engine/dmt_tables.sv",
+    "build/eco/src/rtl/engine/dmt_transform.sv",
+    "build/eco/src/rtl/engine/dmt_twiddle_mult.sv",
+    "build/eco/src/rtl/engine/dmt_twiddle_octant.sv",
+    "build/eco/src/rtl/engine/dmt_unpacker.sv"
   ],
   "inc": [],
   "clocks": [
@@ -72,16 +72,17 @@
   "bench": {
     "top": "dmt_engine_tb",
     "files": [
-      "tb/dmt_ring_host.sv",
-      "tb/dmt_engine_tb.sv"
+      "build/eco/src/tb/dmt_ring_host.sv",
+      "build/eco/src/tb/dmt_engine_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
       "+test=typical",
+      "+test=rounding",
       "+test=maxload",
       "+test=skip",
       "+test=apply",
@@ -95,7 +96,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/dmt_model/__init__.py",
+  "model": "build/eco/src/model/dmt_model/__init__.py",
   "macros": [
     "fakeram_32x46",
     "fakeregfile_64x64"
