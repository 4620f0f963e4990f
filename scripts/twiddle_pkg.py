"""Write rtl/engine/dmt_twiddle_pkg.sv from the reference model's twiddle function."""
import sys
from pathlib import Path
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from dmt_model.transform import twiddle_coefficients, lane_rotation, twiddle_table

def literal(value):
    return f"-12'sd{-value}" if value < 0 else f"12'sd{value}"

used = {(size, index) for _, size, index, _, _ in twiddle_table()}
# every use maps onto the 256-point table, checked here
for size, index in used:
    if size in (256, 128, 32):
        assert twiddle_coefficients(index, size) == twiddle_coefficients(index * 256 // size, 256)

lines = []
lines.append("// Twiddle coefficients of the transform in Q1.10, written by scripts/twiddle_pkg.py from the model.")
lines.append("package dmt_twiddle_pkg;")
lines.append("")
lines.append("  // Entry k is round(1024 cos(2 pi k / 256)) in bits 23:12 and round(1024 sin(2 pi k / 256))")
lines.append("  // in bits 11:0, rounded half to even as the model does. Step 2 takes W128^m as entry 2m.")
lines.append("  function automatic logic [23:0] twiddle(input logic [7:0] index);")
lines.append("    case (index)")
for k in range(256):
    c, s = twiddle_coefficients(k, 256)
    lines.append(f"      8'd{k}: twiddle = {{{literal(c)}, {literal(s)}}};")
lines.append("    endcase")
lines.append("  endfunction")
lines.append("")
lines.append("  // Lane twiddle after stage 1 by output position p = 16 a0 + 8 a1 + r, the entry of")
lines.append("  // W32^(r (a0 + 2 a1)) with round(1024 cos) in bits 23:12 and round(1024 sin) in bits 11:0.")
lines.append("  function automatic logic [23:0] lane_twiddle(input logic [4:0] position);")
lines.append("    case (position)")
for p in range(32):
    index, size = lane_rotation(1, p)
    c, s = twiddle_coefficients(index, size)
    lines.append(f"      5'd{p}: lane_twiddle = {{{literal(c)}, {literal(s)}}};")
lines.append("    endcase")
lines.append("  endfunction")
lines.append("")
lines.append("endpackage")
open(ROOT / "rtl/engine/dmt_twiddle_pkg.sv", "w").write("\n".join(lines) + "\n")
