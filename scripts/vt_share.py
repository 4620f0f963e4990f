#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {
    "module", "macromodule", "primitive", "input", "output", "inout", "wire", "reg",
    "tri", "wand", "wor", "supply0", "supply1", "assign", "parameter", "localparam",
    "defparam", "specify", "specparam", "function", "task", "begin", "end", "generate",
}

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^\s*({NAME})\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(",
    re.M,
)
BLOCK_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LINE_COMMENT = re.compile(r"(^|\s)//[^\n]*", re.M)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = BLOCK_COMMENT.sub(" ", text)
    text = LINE_COMMENT.sub(r"\1", text)
    return ATTRIBUTE.sub(" ", text)


def module_instances(text):
    modules = {}
    for match in MODULE.finditer(text):
        counts = collections.Counter()
        for instance in INSTANCE.finditer(match.group(2)):
            cell = instance.group(1)
            if cell not in KEYWORDS:
                counts[cell] += 1
        modules[match.group(1)] = counts
    return modules


def find_top(modules, top):
    if top:
        if top not in modules:
            sys.exit(f"vt_share: module {top} is not in the netlist")
        return top
    used = {cell for counts in modules.values() for cell in counts}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        sys.exit(f"vt_share: give --top, the netlist has {len(roots)} top modules")
    return roots[0]


def flatten(modules, name, memo):
    if name not in memo:
        leaves = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(modules, cell, memo).items():
                    leaves[leaf] += leaf_count * count
            else:
                leaves[cell] += count
        memo[name] = leaves
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description="Standard cells by threshold flavour in an ASAP7 netlist.")
    parser.add_argument("netlist", help="gate-level Verilog, optionally gzipped")
    parser.add_argument("--top", help="top module, if the netlist holds more than one")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    modules = module_instances(read_netlist(args.netlist))
    if not modules:
        sys.exit(f"vt_share: no module in {args.netlist}")
    top = find_top(modules, args.top)
    leaves = flatten(modules, top, {})

    # COUNT BY FLAVOUR
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for cell, count in leaves.items():
        match = CELL_NAME.match(cell)
        if not match:
            others[cell] += count
        elif match.group("base").startswith(PHYSICAL):
            physical += count
        else:
            flavours[FLAVOURS[match.group("flavour")]] += count

    cells = sum(flavours.values())
    print(f"vt_share: {top} in {args.netlist}")
    if cells == 0:
        print("vt_share: FAIL, no standard cells found")
        return 1
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5} {flavours[flavour]:8} {100.0 * flavours[flavour] / cells:6.1f}%")
    print(f"  cells {cells:8}")
    print(f"  physical-only cells, not counted: {physical}")
    for cell, count in sorted(others.items()):
        print(f"  macro or block, not counted: {cell} {count}")

    share = round(100.0 * flavours["SLVT"] / cells, 1)
    print(f"FIGURE slvt_pct {share:.1f}")
    if share > args.limit:
        print(f"vt_share: FAIL, SLVT is above {args.limit:g}% of cells")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
