#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's clock gates carry a when condition on SE on their CLK to GCLK arc.
# OpenSTA disables that arc once SE is held by case analysis, so in shift mode
# every gated register would go unclocked. The copy drops that condition alone.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        lines = file.readlines()

    kept = []
    depth = 0
    gclk_depth = None
    timing_depth = None
    dropped = 0
    for line in lines:
        text = line.strip()
        if re.match(r"pin\s*\(\s*GCLK\s*\)\s*\{", text):
            gclk_depth = depth
        elif gclk_depth is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing_depth = depth
        if timing_depth is not None and text == CONDITION:
            dropped += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if gclk_depth is not None and depth <= gclk_depth:
            gclk_depth = None

    cells = sum(1 for line in lines if re.match(r"\s*cell\s*\(\s*ICG", line))
    if dropped == 0 or dropped != cells:
        print(f"clock_gate_liberty: {arguments.source}: dropped {dropped} conditions for {cells} clock gates")
        return 1
    with open(arguments.output, "w") as file:
        file.writelines(kept)
    print(f"clock_gate_liberty: {arguments.output}, {dropped} clock gate arcs without their SE condition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
