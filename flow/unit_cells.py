#!/usr/bin/env python3
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def cell_sizes():
    sizes = {}
    for lef in os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main(netlist):
    sizes = cell_sizes()
    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    vt = collections.Counter()
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top)"
            cells[unit] += 1
            area[unit] += sizes.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
            vt[master.rsplit("_", 1)[-1] if "_ASAP7_" in master else "macro"] += 1
    total = sum(cells.values())
    print(f"{'unit':<28} {'cells':>8} {'flops':>8} {'area um2':>10} {'share':>6}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<28} {count:>8} {flops[unit]:>8} {area[unit]:>10.1f} {100.0 * count / total:>5.1f}%")
    print(f"{'total':<28} {total:>8} {sum(flops.values()):>8} {sum(area.values()):>10.1f}")
    print()
    print("threshold voltage: " + ", ".join(f"{kind} {count} ({100.0 * count / total:.1f}%)" for kind, count in sorted(vt.items())))


if __name__ == "__main__":
    main(sys.argv[1])
