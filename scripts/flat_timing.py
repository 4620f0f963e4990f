#!/usr/bin/env python3
import argparse
import json
import os
import sys

VIEWS = ("flat", "top")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")

# CLOCK TREE CAPS (ps)
JUDGED_MODE = "func"
JUDGED_CLOCK = "clk"
BLOCK_INSERTION = 650.0
ENGINE_INSERTION = 380.0
BLOCK_SKEW = 120.0
ENGINE_SKEW = 60.0

DISAGREEMENTS = 5


def load(folder, view, mode, corner, failures):
    name = f"{view}.{mode}.{corner}"
    path = os.path.join(folder, name + ".json")
    if not os.path.exists(path):
        failures.append(f"{name}: no result ({path}), the session is missing or failed")
        return None
    try:
        with open(path) as handle:
            result = json.load(handle)
        fields = ("view", "mode", "corner", "top_spef", "engines", "unannotated", "partial",
                  "slack", "insertion", "boundary", "status")
        missing = [field for field in fields if field not in result]
    except (OSError, ValueError) as error:
        failures.append(f"{name}: result not parsed ({error})")
        return None
    if missing:
        failures.append(f"{name}: result lacks {', '.join(missing)}")
        return None
    if result["status"] != "complete":
        failures.append(f"{name}: the session did not complete")
        return None
    if (result["view"], result["mode"], result["corner"]) != (view, mode, corner):
        failures.append(f"{name}: the result is for {result['view']}.{result['mode']}.{result['corner']}")
        return None
    return result


def judge_session(name, result, engines, failures):
    if not result["top_spef"]:
        failures.append(f"{name}: timed without the top's SPEF")
    if result["unannotated"] or result["partial"]:
        failures.append(f"{name}: {result['unannotated']} loaded nets without parasitics, "
                        f"{result['partial']} partly annotated")
    if len(result["engines"]) != engines:
        failures.append(f"{name}: {len(result['engines'])} engines linked, not {engines}")
    if not result["slack"]:
        failures.append(f"{name}: no timed path")
    for row in result["slack"]:
        if row["wns"] is None:
            failures.append(f"{name}: {row['check']} slack of {row['clock']} not read")
        elif row["wns"] < 0:
            failures.append(f"{name}: {row['check']} {row['clock']} WNS {row['wns']:.1f} ps, "
                            f"TNS {row['tns']:.1f} ps over {row['failing']} endpoints")


def slack_table(results, modes, corners):
    lines = [f"{'mode':6} {'corner':6} {'check':6} {'clock':10} "
             f"{'flat wns':>9} {'flat tns':>11} {'fail':>6} "
             f"{'top wns':>9} {'top tns':>11} {'fail':>6} {'d wns':>8} {'d tns':>11}"]
    for mode in modes:
        for corner in corners:
            rows = {}
            for view in VIEWS:
                result = results.get((view, mode, corner))
                for row in result["slack"] if result else []:
                    rows.setdefault((row["check"], row["clock"]), {})[view] = row
            for (check, clock), views in sorted(rows.items(), key=lambda item: (CHECKS.index(item[0][0]), item[0][1])):
                cells = []
                for view in VIEWS:
                    row = views.get(view)
                    if row and row["wns"] is not None:
                        cells.append(f"{row['wns']:9.1f} {row['tns']:11.1f} {row['failing']:6d}")
                    else:
                        cells.append(f"{'-':>9} {'-':>11} {'-':>6}")
                if all(view in views and views[view]["wns"] is not None for view in VIEWS):
                    delta = (f"{views['flat']['wns'] - views['top']['wns']:8.1f} "
                             f"{views['flat']['tns'] - views['top']['tns']:11.1f}")
                else:
                    delta = f"{'-':>8} {'-':>11}"
                lines.append(f"{mode:6} {CORNER_NAMES[corner]:6} {check:6} {clock:10} {cells[0]} {cells[1]} {delta}")
    return lines


def disagreements(results, modes, corners):
    lines = []
    for mode in modes:
        for corner in corners:
            flat = results.get(("flat", mode, corner))
            top = results.get(("top", mode, corner))
            if not flat or not top:
                continue
            top_pins = {entry["pin"]: entry for entry in top["boundary"]}
            for check in CHECKS:
                pairs = []
                for entry in flat["boundary"]:
                    other = top_pins.get(entry["pin"], {})
                    if check in entry and check in other and None not in (entry[check][0], other[check][0]):
                        pairs.append((entry[check][0] - other[check][0], entry, other))
                lines.append(f"{mode} {CORNER_NAMES[corner]} {check}: {len(pairs)} engine pins timed in both views")
                largest = sorted(pairs, key=lambda pair: -abs(pair[0]))[:DISAGREEMENTS]
                tightest = sorted(pairs, key=lambda pair: pair[1][check][0])[:DISAGREEMENTS]
                for title, chosen in (("largest difference", largest), ("least flat slack", tightest)):
                    lines.append(f"  {title}:")
                    for delta, entry, other in chosen:
                        slack, start, end = entry[check]
                        lines.append(f"    {entry['pin']:28} flat {slack:9.1f} top {other[check][0]:9.1f} "
                                     f"difference {delta:8.1f}")
                        lines.append(f"      flat path {start} -> {end}")
    return lines


def clock_rows(result):
    rows = {}
    for row in result["insertion"]:
        rows[(row["clock"], row["scope"])] = row
    return rows


def judge_clocks(results, failures, figures):
    lines = []
    header = (f"{'mode':6} {'corner':6} {'clock':10} {'scope':14} {'sinks':>7} {'min':>7} {'mean':>7} "
              f"{'max':>7} {'late':>7} {'skew':>7} {'pin':>7}  verdict")
    lines.append(header)
    for mode, corner, result in results:
        rows = clock_rows(result)
        engines = result["engines"]
        clocks = sorted({clock for clock, _ in rows}, key=lambda clock: (clock != JUDGED_CLOCK, clock))
        judged_mode = mode == JUDGED_MODE
        if judged_mode and JUDGED_CLOCK not in clocks:
            failures.append(f"flat.{mode}.{corner}: no insertion figures for {JUDGED_CLOCK}")
        for clock in clocks:
            judged = judged_mode and clock == JUDGED_CLOCK
            for scope in ["block", "top"] + engines:
                row = rows.get((clock, scope))
                if row is None:
                    if judged and scope != "top":
                        failures.append(f"flat.{mode}.{corner}: no {clock} sinks found in {scope}")
                    continue
                skew = row["max"] - row["min"]
                verdict = "information"
                if judged and scope != "top":
                    cap, skew_cap = (BLOCK_INSERTION, BLOCK_SKEW) if scope == "block" else (ENGINE_INSERTION, ENGINE_SKEW)
                    missed = []
                    if row["max"] > cap:
                        missed.append(f"insertion {row['max']:.1f} over {cap:g} ps")
                    if skew > skew_cap:
                        missed.append(f"skew {skew:.1f} over {skew_cap:g} ps")
                    verdict = "; ".join(missed) if missed else f"within {cap:g} and {skew_cap:g} ps"
                    for miss in missed:
                        failures.append(f"flat.{mode}.{corner}: {clock} in {scope}, {miss}")
                    kind = "block" if scope == "block" else "engine"
                    for key, value in ((f"clock_insertion_{kind}_max_ps", row["max"]), (f"clock_skew_{kind}_ps", skew)):
                        figures[key] = max(figures.get(key, value), value)
                pin = f"{row['pin']:7.1f}" if row["pin"] is not None else f"{'-':>7}"
                lines.append(f"{mode:6} {CORNER_NAMES[corner]:6} {clock:10} {scope:14} {row['sinks']:7d} "
                             f"{row['min']:7.1f} {row['mean']:7.1f} {row['max']:7.1f} {row['late']:7.1f} "
                             f"{skew:7.1f} {pin}  {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judges the flat and top-only timing sessions and the clock trees.")
    parser.add_argument("folder", help="folder of the session results")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_NAMES))
    parser.add_argument("--engines", type=int, default=8, help="engine copies in the block")
    parser.add_argument("--timing-report", default="build/checks/flat_timing.rpt")
    parser.add_argument("--clock-report", default="build/checks/clock_tree.rpt")
    args = parser.parse_args()

    failures = []
    results = {}
    for mode in args.modes:
        for corner in args.corners:
            for view in VIEWS:
                result = load(args.folder, view, mode, corner, failures)
                if result:
                    results[(view, mode, corner)] = result
                    judge_session(f"{view}.{mode}.{corner}", result, args.engines, failures)

    # SESSIONS
    sessions = [f"{'session':18} {'cells':>8} {'seconds':>8} {'peak MB':>8}  top SPEF"]
    for (view, mode, corner), result in sorted(results.items()):
        sessions.append(f"{view + '.' + mode + '.' + corner:18} {result.get('cells', 0):8d} "
                        f"{result.get('seconds', 0):8d} {result.get('peak_mb', 0):8d}  {result['top_spef'] or 'none'}")

    # CLOCK TREES
    figures = {}
    flat_results = [(mode, corner, results[("flat", mode, corner)])
                    for mode in args.modes for corner in args.corners if ("flat", mode, corner) in results]
    clock_lines = judge_clocks(flat_results, failures, figures)
    if not any(mode == JUDGED_MODE for mode, _, _ in flat_results):
        failures.append(f"no flat {JUDGED_MODE} result, so the clock trees are not judged")

    for check in CHECKS:
        values = [row["wns"] for (view, _, _), result in results.items() if view == "flat"
                  for row in result["slack"] if row["check"] == check and row["wns"] is not None]
        if values:
            figures[f"flat_{check}_wns_ps"] = min(values)

    # REPORTS
    verdict = ["flat_timing: PASS"] if not failures else [f"flat_timing: FAIL, {message}" for message in failures]
    timing = (["Flat timing across both levels against the top's own timing (slacks in ps).", ""] + sessions + [""]
              + slack_table(results, args.modes, args.corners)
              + ["", "Engine pins where the flat and the top's own timing differ most (flat minus top):"]
              + disagreements(results, args.modes, args.corners) + [""] + verdict)
    caps = (f"Insertion and skew of {JUDGED_CLOCK} in the {JUDGED_MODE} mode, from flat timing, in ps: at most "
            f"{BLOCK_INSERTION:g} and {BLOCK_SKEW:g} block-wide from the clk port, {ENGINE_INSERTION:g} and "
            f"{ENGINE_SKEW:g} inside an engine from its clk pin. Arrivals are midway between early and late; "
            "late is the latest late arrival, and pin the arrival at the engine's own clock pin.")
    clock = [caps, ""] + clock_lines + [""] + verdict
    for path, lines in ((args.timing_report, timing), (args.clock_report, clock)):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # SUMMARY
    print("\n".join(sessions))
    for line in slack_table(results, args.modes, args.corners):
        print(line)
    for line in clock_lines:
        if line.startswith("mode") or (f" {JUDGED_CLOCK} " in line and " block " in line):
            print(line)
    for key, value in sorted(figures.items()):
        print(f"FIGURE {key} {value:.1f}")
    print(f"reports: {args.timing_report}, {args.clock_report}")
    print("\n".join(verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
