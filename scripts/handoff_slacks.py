#!/usr/bin/env python3
import argparse
import math
import re
import sys

TOLERANCE_PS = 1.0
# Delays of the two SDC must agree to this (ps), beyond the rounding of write_sdc.
DELAY_AGREEMENT_PS = 0.001

DELAY_LINE = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]*)\}\] -(min|max) -add_delay "
                        r"(?:-reference_pin \[get_pins \{([^}]*)\}\] )?\[get_ports \{([^}]*)\}\]$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def keep_worst(slacks, key, value):
    if key not in slacks or value < slacks[key]:
        slacks[key] = value


def read_handoff(path):
    """Our session's port paths in ps: {(side, input, endpoint)} and {(side, output)}."""
    inputs = {}
    outputs = {}
    with open(path) as file:
        for number_of_line, line in enumerate(file, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("from", "to") or fields[1] not in ("max", "min"):
                raise Unreadable(f"{where}: unparsed line '{line.rstrip()}'")
            direction, side, port, other, slack = fields
            value = number(slack, where)
            if direction == "from":
                keep_worst(inputs, (side, port, other), value)
            else:
                keep_worst(outputs, (side, port), value)
    return inputs, outputs


def read_signoff(path):
    """The sign-off's ports, and its worst path to every endpoint in ps."""
    ports = set()
    rows = []
    ended = False
    with open(path) as file:
        for number_of_line, line in enumerate(file, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise Unreadable(f"{where}: unparsed port line '{line.rstrip()}'")
                ports.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in "01":
                    raise Unreadable(f"{where}: unparsed slack line '{line.rstrip()}'")
                _, side, _, end_is_port, slack, endpoint, startpoint = fields
                rows.append((side, end_is_port == "1", number(slack, where) * 1000.0, endpoint, startpoint))
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unreadable(f"{path}: the sign-off's timing facts stop short of their end")
    if not ports:
        raise Unreadable(f"{path}: no port lines")
    return ports, rows


def read_delays(path, scale):
    """{(input or output, port, min or max): (clock, delay in ps, reference pin or None)} of one SDC
    written by write_sdc."""
    delays = {}
    with open(path) as file:
        for number_of_line, line in enumerate(file, 1):
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            where = f"{path}:{number_of_line}"
            match = DELAY_LINE.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{where}: unparsed port delay '{line.rstrip()}'")
            direction, delay, clock, side, reference, port = match.groups()
            key = (direction, port, side)
            if key in delays:
                raise Unreadable(f"{where}: a second {side} {direction} delay on {port}")
            delays[key] = (clock, number(delay, where) * scale, reference)
    if not delays:
        raise Unreadable(f"{path}: no port delay")
    return delays


def compare_delays(label, ours, theirs):
    """Every port delay's clock, reference register and value against the constraints as the sign-off read them."""
    failures = []
    for key in sorted(set(ours) | set(theirs)):
        direction, port, side = key
        if key not in ours or key not in theirs:
            where = "the hand-off's SDC" if key not in ours else "the sign-off's"
            failures.append(f"{label}: {port} has no {side} {direction} delay in {where}")
        elif not ours[key][2] or not theirs[key][2]:
            where = "the hand-off's SDC" if not ours[key][2] else "the sign-off's"
            failures.append(f"{label}: {port} {side} {direction} delay has no reference pin in {where}")
        elif ours[key][2] != theirs[key][2]:
            failures.append(f"{label}: {port} {side} {direction} delay counts from {ours[key][2]}, "
                            f"the sign-off's from {theirs[key][2]}")
        elif ours[key][0] != theirs[key][0] or abs(ours[key][1] - theirs[key][1]) > DELAY_AGREEMENT_PS:
            failures.append(f"{label}: {port} {side} {direction} delay {ours[key][1]:.3f} ps on {ours[key][0]} "
                            f"against the sign-off's {theirs[key][1]:.3f} ps on {theirs[key][0]}")
    return failures


def compare(label, ours, theirs, report):
    """Each path that the sign-off reports at a port against ours from or to the same port and pin."""
    inputs, outputs = ours
    ports, rows = theirs
    failures = []
    pairs = {}
    reported = set()
    for side, end_is_port, slack, endpoint, startpoint in rows:
        checks = []
        if end_is_port:
            checks.append(((side, endpoint), outputs.get((side, endpoint)), f"{endpoint}"))
        if startpoint in ports:
            checks.append(((side, startpoint), inputs.get((side, startpoint, endpoint)),
                           f"{startpoint} to {endpoint}"))
        for key, value, path in checks:
            reported.add(key)
            if value is None:
                failures.append(f"{label}: {path} ({side}) has a sign-off slack but none from the hand-off's SDC")
                continue
            if abs(value - slack) > TOLERANCE_PS:
                failures.append(f"{label}: {path} ({side}) {value:.2f} ps against the sign-off's {slack:.2f} ps")
            ours_worst, theirs_worst = pairs.get(key, (value, slack))
            pairs[key] = (min(ours_worst, value), min(theirs_worst, slack))
    # The sign-off reports the worst path to each endpoint only, so an input
    # whose endpoints all have a worse path from elsewhere never shows there.
    # Its paths are held to the slack that the sign-off reports at the same
    # endpoints, less the tolerance.
    endpoints = {}
    for side, _, slack, endpoint, _ in rows:
        keep_worst(endpoints, (side, endpoint), slack)
    bounded = set()
    for (side, port, endpoint), value in sorted(inputs.items()):
        if (side, port) in reported:
            continue
        bounded.add((side, port))
        if (side, endpoint) not in endpoints:
            failures.append(f"{label}: {port} to {endpoint} ({side}) is timed from the hand-off's SDC, but the "
                            f"sign-off reports neither the port nor the endpoint")
        elif value < endpoints[(side, endpoint)] - TOLERANCE_PS:
            failures.append(f"{label}: {port} to {endpoint} ({side}) {value:.2f} ps, below the sign-off's "
                            f"{endpoints[(side, endpoint)]:.2f} ps at that endpoint")
    for side, port in sorted(set(outputs) - reported):
        failures.append(f"{label}: {port} ({side}) is timed from the hand-off's SDC but has no slack in the "
                        f"sign-off's report")
    timed = {port for _, port, _ in inputs} | {port for _, port in outputs}
    for side, check in (("max", "setup"), ("min", "hold")):
        common = {key: value for key, value in pairs.items() if key[0] == side}
        if not common:
            failures.append(f"{label}: no {check} port slack to compare")
            continue
        worst_ours = min(common, key=lambda key: common[key][0])
        worst_theirs = min(common, key=lambda key: common[key][1])
        difference = max(abs(ours_value - theirs_value) for ours_value, theirs_value in common.values())
        held = len({port for held_side, port in bounded if held_side == side})
        report.write(f"{label}\t{check}\t{len(common)}\t{held}\t{common[worst_ours][0]:.2f}\t{worst_ours[1]}\t"
                     f"{common[worst_theirs][1]:.2f}\t{worst_theirs[1]}\t{difference:.3f}\n")
    return failures, len(timed)


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the hand-off's SDC against the sign-off's")
    parser.add_argument("--label", required=True, help="level, mode and corner")
    parser.add_argument("--handoff", required=True, help="port slacks from the hand-off's session")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing facts (sta.tsv)")
    parser.add_argument("--sdc", required=True, help="the hand-off's SDC")
    parser.add_argument("--signoff-sdc", required=True, help="the constraints as the sign-off read them")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()
    try:
        ours = read_handoff(arguments.handoff)
        theirs = read_signoff(arguments.signoff)
        # The hand-off's SDC is in ps, as the kit's Liberty; the sign-off writes ns.
        our_delays = read_delays(arguments.sdc, 1.0)
        their_delays = read_delays(arguments.signoff_sdc, 1000.0)
    except (OSError, Unreadable) as error:
        print(f"handoff_slacks: {arguments.label}: FAIL, {error}")
        return 1
    with open(arguments.report, "w") as report:
        failures, ports = compare(arguments.label, ours, theirs, report)
    failures = compare_delays(arguments.label, our_delays, their_delays) + failures
    for failure in failures[:20]:
        print(f"handoff_slacks: {failure}")
    if len(failures) > 20:
        print(f"handoff_slacks: and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"handoff_slacks: {arguments.label}: {verdict}, {ports} ports, {len(failures)} paths, ports or delays over "
          f"{TOLERANCE_PS} ps or unmatched")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
