--- a/tb/dmt_tx_tb.sv
+++ b/tb/dmt_tx_tb.sv
@@ -169,11 +169,11 @@
 
   initial begin
     longint key;
-    $readmemh("tests/cases/tables.hex", table_mem);
-    $readmemh("tests/cases/coefs.hex", coef_mem);
-    $readmemh("tests/cases/payloads.hex", payload_mem);
-    $readmemh("tests/cases/cases.hex", case_mem);
-    $readmemh("tests/cases/expect.hex", expect_mem);
+    $readmemh("build/eco/src/tests/cases/tables.hex", table_mem);
+    $readmemh("build/eco/src/tests/cases/coefs.hex", coef_mem);
+    $readmemh("build/eco/src/tests/cases/payloads.hex", payload_mem);
+    $readmemh("build/eco/src/tests/cases/cases.hex", case_mem);
+    $readmemh("build/eco/src/tests/cases/expect.hex", expect_mem);
     for (int index = 0; index < CASES && case_mem[index][39:36] === 4'h1; index++) begin
       key = case_key(case_mem[index][15:0], case_mem[index][23:16], case_mem[index][31:24]);
       if (!case_of.exists(key)) case_of[key] = index;
--- a/designs/dmt_tx.json
+++ b/designs/dmt_tx.json
@@ -1,58 +1,58 @@
 {
   "top": "dmt_tx",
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
-    "rtl/engine/dmt_unpacker.sv",
-    "rtl/top/dmt_clip_counter.sv",
-    "rtl/top/dmt_clock_reset.sv",
-    "rtl/top/dmt_combiner.sv",
-    "rtl/top/dmt_dac_out.sv",
-    "rtl/top/dmt_link_tx.sv",
-    "rtl/top/dmt_overlap_add.sv",
-    "rtl/top/dmt_scheduler.sv",
-    "rtl/top/dmt_splitter.sv",
-    "rtl/top/dmt_top_ring_node.sv",
-    "rtl/top/dmt_tx.sv"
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
+    "build/eco/src/rtl/engine/dmt_unpacker.sv",
+    "build/eco/src/rtl/top/dmt_clip_counter.sv",
+    "build/eco/src/rtl/top/dmt_clock_reset.sv",
+    "build/eco/src/rtl/top/dmt_combiner.sv",
+    "build/eco/src/rtl/top/dmt_dac_out.sv",
+    "build/eco/src/rtl/top/dmt_link_tx.sv",
+    "build/eco/src/rtl/top/dmt_overlap_add.sv",
+    "build/eco/src/rtl/top/dmt_scheduler.sv",
+    "build/eco/src/rtl/top/dmt_splitter.sv",
+    "build/eco/src/rtl/top/dmt_top_ring_node.sv",
+    "build/eco/src/rtl/top/dmt_tx.sv"
   ],
   "inc": [],
   "clocks": [
@@ -82,12 +82,12 @@
   "bench": {
     "top": "dmt_tx_tb",
     "files": [
-      "tb/dmt_ring_host.sv",
-      "tb/dmt_tx_tb.sv"
+      "build/eco/src/tb/dmt_ring_host.sv",
+      "build/eco/src/tb/dmt_tx_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -106,7 +106,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/dmt_model/__init__.py",
+  "model": "build/eco/src/model/dmt_model/__init__.py",
   "macros": [
     "fakeram_32x46",
     "fakeregfile_64x64",
