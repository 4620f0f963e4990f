--- a/model/dmt_model/engine.py
+++ b/model/dmt_model/engine.py
@@ -63,7 +63,7 @@
 
 
 def engine_frame(bits, table, coefs, kind="real", taps=None, beat_count=None,
-                 rounding="truncate"):
+                 rounding="round"):
     """One engine frame of a symbol's bit list, table, coefficients and kind real/skip/empty."""
     if kind not in KINDS:
         raise ValueError(f"kind {kind!r} not one of {KINDS}")
@@ -90,7 +90,7 @@
                  mismatch, parity_error, points, values, samples, filtered, tail_filtered)
 
 
-def engine_frame_from_beats(beats, table, coefs, kind="real", taps=None, rounding="truncate"):
+def engine_frame_from_beats(beats, table, coefs, kind="real", taps=None, rounding="round"):
     """engine_frame of a symbol given as the 32-bit link beats the engine received."""
     return engine_frame(beats_to_bits(beats, LINK_BITS), table, coefs, kind, taps,
                         beat_count=len(beats), rounding=rounding)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import itertools
+import math
 import random
 import sys
 from pathlib import Path
@@ -373,6 +374,52 @@
     assert abs(offset_round) < 0.01
 
 
+# WORKLOAD ERROR OF BOTH QUANTIZERS
+# The vectors' filter sums and samples, as the bench reads them. Samples that round-to-nearest
+# saturates are left out, since their error is clipping; the bound is the specification's.
+VECTORS = Path(__file__).resolve().parents[1] / "tests" / "cases"
+ROUNDING_HIGH = 511 * 8192 + 4096
+
+
+def rounding_bound(count):
+    return 1 / 16 + 1.2 / math.sqrt(count)
+
+
+def vector_words(name, bits):
+    lines = (VECTORS / name).read_text().splitlines()
+    return [int(line, 16) for line in lines if line and not line.startswith("//")]
+
+
+def workload_samples():
+    sums = vector_words("sums.hex", 32)
+    words = vector_words("expect.hex", 10)
+    assert len(sums) == len(words) and len(words) % 37 == 0
+    pairs = []
+    for line, (total, word) in enumerate(zip(sums, words)):
+        count = 8 if line % 37 < 36 else m.TAPS - 1
+        pairs += zip(m.unpack_samples(total, count, 32), m.unpack_samples(word, count))
+    return [(y, q) for y, q in pairs if -ROUNDING_HIGH <= y < ROUNDING_HIGH]
+
+
+def test_workload_mean_error_of_both_quantizers():
+    samples = workload_samples()
+    count = len(samples)
+
+    def mean_error(quantize):
+        return sum(quantize(y) - y / 8192 for y, _ in samples) / count
+
+    truncated = mean_error(m.quantize_truncate)
+    rounded = mean_error(m.quantize_round)
+    vectors = sum(q - y / 8192 for y, q in samples) / count
+    bound = rounding_bound(count)
+    print(f"\nworkload mean error over {count} samples: truncation {truncated:+.4f} LSB, "
+          f"round-to-nearest {rounded:+.4f} LSB, vectors {vectors:+.4f} LSB, bound {bound:.4f} LSB")
+    assert truncated < -0.4
+    assert abs(rounded) <= bound
+    assert abs(vectors) <= bound, "the vectors do not round to nearest"
+    assert all(q == m.quantize_round(y) for y, q in samples), "the vectors break the rounding rule"
+
+
 def test_quantizer_rejects_wide_input():
     with pytest.raises(m.WidthError):
         m.quantize_truncate(1 << 30)
@@ -447,7 +494,7 @@
     bits = m.random_bits(m.symbol_length(table), rng)
     frame = m.engine_frame(bits, table, m.pass_through())
     for n in range(288):
-        expected = max(-512, min(511, frame.transformed[(n + 224) % 256] >> 3))
+        expected = max(-511, min(511, (frame.transformed[(n + 224) % 256] + 4) >> 3))
         assert frame.samples[n] == expected
 
 
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -161,6 +161,13 @@
     return beats + [model.pack_samples(frame.tail)]
 
 
+# The filter's sums ahead of the quantizer, in 32-bit fields, so that the bench can hold the
+# quantizer to its rule.
+def sum_lines(frame):
+    beats = [model.pack_samples(frame.filtered[8 * b:8 * b + 8], 32) for b in range(36)]
+    return beats + [model.pack_samples(frame.tail_filtered, 32)]
+
+
 def main():
     rng = random.Random(20261221)
     tables = engine_tables(rng)
@@ -251,12 +258,15 @@
 
     case_lines = []
     expect_lines = []
+    sums = []
     for payload, table, coef in cases:
         frame = frames[payload, table, coef]
         case_lines.append(f"1{int(frame.mismatch):01x}{coef:02x}{table:02x}{payload:04x}")
         expect_lines += [f"{word:020x}" for word in frame_lines(frame)]
+        sums += [f"{word:064x}" for word in sum_lines(frame)]
     write("cases.hex", case_lines)
     write("expect.hex", expect_lines)
+    write("sums.hex", sums)
     print(f"{len(tables)} tables, {len(payloads)} payloads, {len(cases)} cases, TAPS {TAPS}")
 
 
@@ -293,7 +303,7 @@
     for tap in range(6):
         assert (COEFS[C_INVERSE][tap] ^ COEFS[C_PASS][tap]) & 0xfff == 0xfff
     peaks = [s for p in P_MAX for s in frames[p, T_MAX, C_HOT].samples]
-    assert min(peaks) == -512 and max(peaks) == 511, "hot set must saturate both ways"
+    assert min(peaks) == -511 and max(peaks) == 511, "hot set must saturate both ways"
     for p in P_TYP:
         variants = [frames[p, table, C_A].samples for table in (T_TYP,) + T_EDIT]
         assert all(a != b for a, b in zip(variants, variants[1:])), "edits must show"
