#!/usr/bin/env python3
import argparse
import math
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The helper's own mean and ours must agree to this (ps), or the sinks differ.
MEAN_AGREEMENT = 0.001

DELAY_LINE = re.compile(r"^set_(input|output)_delay ")
CLOCK_WORDS = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE_WORDS = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


class Failure(Exception):
    pass


# A register that the clock does not reach reads INF, which fails here.
def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_sinks(path):
    """{clock: {pin: (early, late)}}, {clock: the helper's mean} in ps, {clock: its register}."""
    sinks = {}
    means = {}
    picks = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "sink" and len(fields) == 5:
                    sinks.setdefault(fields[1], {})[fields[2]] = (finite(fields[3]), finite(fields[4]))
                elif fields[0] == "mean" and len(fields) == 3:
                    means[fields[1]] = finite(fields[2])
                elif fields[0] == "pick" and len(fields) == 3:
                    picks[fields[1]] = fields[2]
                elif fields[0] == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not ended:
        raise Failure(f"{path}: the session stopped before its end")
    return sinks, means, picks


def reference(clock, sinks, helper_means, picks):
    """The register that the helper names for this corner, with its arrivals and the mean.

    The sign-off counts each port delay from the clock's arrival at the
    register that the helper names at that corner: its early arrival starts the
    -min delays and its late arrival the -max ones. One register for every
    corner came within 1 ps of each corner's own on release 1.0's layouts, but
    at the top of release 1.0.1 its late arrival at SS lay 1.00 ps from the SS
    register's, so each corner now gets a file with its own register.
    """
    if clock not in sinks or clock not in helper_means or clock not in picks:
        raise Failure(f"{clock}: no sinks, mean or register")
    arrivals = sinks[clock]
    middles = [(early + late) / 2 for early, late in arrivals.values()]
    mean = sum(middles) / len(middles)
    if abs(mean - helper_means[clock]) > MEAN_AGREEMENT:
        raise Failure(f"{clock}: mean {mean:.4f} ps over {len(middles)} registers, "
                      f"but the helper's is {helper_means[clock]:.4f} ps")
    if picks[clock] not in arrivals:
        raise Failure(f"{clock}: the helper's register {picks[clock]} is no sink")
    return picks[clock], arrivals[picks[clock]], mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--sinks", required=True, help="the corner's registers and clock arrivals")
    parser.add_argument("--body", required=True, help="write_sdc of the corner's session")
    parser.add_argument("--source", required=True, help="the committed SDC")
    parser.add_argument("--layout", required=True, help="the layout's DEF and its sum")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    corner = CORNER_NAMES[arguments.corner]

    try:
        sinks, helper_means, picks = read_sinks(arguments.sinks)
        references = {clock: reference(clock, sinks, helper_means, picks) for clock in sorted(sinks)}

        with open(arguments.body) as file:
            body = file.read().splitlines()
        delays = 0
        for index, line in enumerate(body):
            if not DELAY_LINE.match(line):
                continue
            clock = CLOCK_WORDS.search(line)
            pin = REFERENCE_WORDS.search(line)
            if not clock or not pin:
                raise Failure(f"{arguments.body}:{index + 1}: port delay without a clock and reference pin")
            if clock.group(1) not in references:
                raise Failure(f"{arguments.body}:{index + 1}: no reference register for {clock.group(1)}")
            if pin.group(1) != references[clock.group(1)][0]:
                raise Failure(f"{arguments.body}:{index + 1}: reference pin {pin.group(1)}, but the helper "
                              f"names {references[clock.group(1)][0]} for {clock.group(1)}")
            delays += 1
        if not delays:
            raise Failure(f"{arguments.body}: no port delay")
    except (OSError, Failure) as error:
        print(f"handoff_sdc: {arguments.level} {arguments.mode} {corner}: {error}")
        return 1

    header = [
        f"# {arguments.level}, {arguments.mode} mode, {corner} corner, generated by flow/handoff_sdc.tcl "
        "and flow/handoff_sdc.py",
        f"# from {arguments.source}",
        f"# on the layout {arguments.layout}.",
        "# The comments of that file give the reason for every exception. Times are in ps and",
        "# capacitances in fF, as in the kit's Liberty, and the clocks are propagated.",
        "#",
        "# Every port delay counts from the clock's arrival at a reference register (-reference_pin).",
        "# The budgets count from the layout's mean clock arrival, and at this corner the register",
        "# nearest that mean stands for it, so each corner has a file of its own. Early and late",
        "# arrival of the named register and the mean of the clock's registers at this corner (ps):",
    ]
    for clock, (pin, arrivals, mean) in references.items():
        header.append(f"#   {clock}: {pin}, {arrivals[0]:.2f} and {arrivals[1]:.2f}, mean {mean:.2f}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(header + [l for l in body if not l.startswith("# Created by") and
                                       not re.fullmatch(r"#+", l)]) + "\n")
    print(f"handoff_sdc: {arguments.level} {arguments.mode} {corner}, {delays} port delays, "
          + ", ".join(f"{clock} from {pin}" for clock, (pin, _, _) in references.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
