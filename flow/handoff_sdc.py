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


def choose(clock, measured):
    """One register for every corner.

    At each corner the sign-off counts from the register that the helper
    names for that corner, whose early arrival starts the -min delays and
    whose late arrival the -max ones. The register kept is the one whose early
    and late arrivals come nearest those at every corner at once. Nearest to
    the mean of the middles alone left up to 1.04 ps on a hold slack at FF.
    """
    pins = None
    means = {}
    targets = {}
    for corner, (sinks, helper_means, picks) in measured.items():
        if clock not in sinks or clock not in helper_means or clock not in picks:
            raise Failure(f"{clock}: no sinks, mean or register at the {corner} corner")
        arrivals = sinks[clock]
        middles = [(early + late) / 2 for early, late in arrivals.values()]
        means[corner] = sum(middles) / len(middles)
        if abs(means[corner] - helper_means[clock]) > MEAN_AGREEMENT:
            raise Failure(f"{clock}: mean {means[corner]:.4f} ps over {len(middles)} registers at the {corner} "
                          f"corner, but the helper's is {helper_means[clock]:.4f} ps")
        if picks[clock] not in arrivals:
            raise Failure(f"{clock}: the helper's register {picks[clock]} is no sink at the {corner} corner")
        targets[corner] = arrivals[picks[clock]]
        pins = set(arrivals) if pins is None else pins & set(arrivals)
    if not pins:
        raise Failure(f"{clock}: no register is a sink at every corner")

    def offset(pin):
        return max(abs(measured[corner][0][clock][pin][side] - targets[corner][side])
                   for corner in measured for side in (0, 1))

    pin = min(sorted(pins), key=offset)
    return pin, {corner: measured[corner][0][clock][pin] for corner in measured}, targets, means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sinks", nargs=3, required=True, metavar=CORNERS)
    parser.add_argument("--body", required=True, help="write_sdc of the slow corner's session")
    parser.add_argument("--source", required=True, help="the committed SDC")
    parser.add_argument("--layout", required=True, help="the layout's DEF and its sum")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        measured = {corner: read_sinks(path) for corner, path in zip(CORNERS, arguments.sinks)}
        clocks = sorted(set().union(*(sinks for sinks, _, _ in measured.values())))
        references = {clock: choose(clock, measured) for clock in clocks}

        with open(arguments.body) as file:
            body = file.read().splitlines()
        replaced = 0
        for index, line in enumerate(body):
            if not DELAY_LINE.match(line):
                continue
            clock = CLOCK_WORDS.search(line)
            reference = REFERENCE_WORDS.search(line)
            if not clock or not reference:
                raise Failure(f"{arguments.body}:{index + 1}: port delay without a clock and reference pin")
            if clock.group(1) not in references:
                raise Failure(f"{arguments.body}:{index + 1}: no reference register for {clock.group(1)}")
            pin = references[clock.group(1)][0]
            body[index] = line[:reference.start()] + f"-reference_pin [get_pins {{{pin}}}]" + line[reference.end():]
            replaced += 1
        if not replaced:
            raise Failure(f"{arguments.body}: no port delay")
    except (OSError, Failure) as error:
        print(f"handoff_sdc: {arguments.level} {arguments.mode}: {error}")
        return 1

    header = [
        f"# {arguments.level}, {arguments.mode} mode, generated by flow/handoff_sdc.tcl and flow/handoff_sdc.py",
        f"# from {arguments.source}",
        f"# on the layout {arguments.layout}.",
        "# The comments of that file give the reason for every exception. Times are in ps and",
        "# capacitances in fF, as in the kit's Liberty, and the clocks are propagated.",
        "#",
        "# Every port delay counts from the clock's arrival at a reference register (-reference_pin).",
        "# The budgets count from the layout's mean clock arrival, and at each corner the register",
        "# nearest that mean stands for it. The register named here serves SS, TT and FF at once,",
        "# since its early and late arrivals come nearest those of each corner's own. Early and",
        "# late arrival of the named register, of each corner's own, and the mean (ps):",
    ]
    for clock, (pin, arrivals, targets, means) in references.items():
        header.append(f"#   {clock}: {pin}")
        for corner in CORNERS:
            header.append(f"#     {CORNER_NAMES[corner]} {arrivals[corner][0]:.2f} and {arrivals[corner][1]:.2f}, "
                          f"{targets[corner][0]:.2f} and {targets[corner][1]:.2f}, mean {means[corner]:.2f}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(header + [l for l in body if not l.startswith("# Created by") and
                                       not re.fullmatch(r"#+", l)]) + "\n")
    print(f"handoff_sdc: {arguments.level} {arguments.mode}, {replaced} port delays, "
          + ", ".join(f"{clock} from {pin}" for clock, (pin, _, _, _) in references.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
