#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

ENGINES = [f"u_engine_{band}{slot}" for band in ("lo", "hi") for slot in range(4)]
SRAMS = [
    "u_reorder_bank0.u_regfile",
    "u_reorder_bank1.u_regfile",
    "u_symbol_store.u_regfile",
    "u_tables.g_ram[0].u_ram.u_ram",
    "u_tables.g_ram[1].u_ram.u_ram",
]
RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V")


class InputError(Exception):
    pass


# VOLTAGE FILES

def worst_voltages(folder, rail, instances):
    """Worst pin voltage of each wanted instance on one rail, with its count of pin rows."""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file, so rail {rail} is missing")
    worst = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        instance_at = header.index("Instance")
        voltage_at = header.index("Voltage")
        lower = RAILS[rail] == "power"
        pins = {}
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(header)}")
            try:
                voltage = float(row[voltage_at])
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: voltage {row[voltage_at]!r} is not a number")
            if voltage != voltage:
                raise InputError(f"{path}:{reader.line_num}: voltage is not a number")

            # Names come escaped as in DEF (g_ram\[0\]).
            name = row[instance_at].replace("\\", "")
            if name not in instances:
                continue
            pins[name] = pins.get(name, 0) + 1
            if name not in worst or (voltage < worst[name] if lower else voltage > worst[name]):
                worst[name] = voltage
    absent = [name for name in sorted(instances) if name not in worst]
    if absent:
        raise InputError(f"{path}: no rows for {', '.join(absent)}")
    return {name: (voltage, pins[name]) for name, voltage in worst.items()}


def stated_supply(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            match = SUPPLY_LINE.match(line.strip())
            if match:
                return float(match.group(1))
    return None


def drop(voltage, rail, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("engine_run", nargs="?", default="build/signoff/dmt_engine")
    parser.add_argument("top_run", nargs="?", default="build/signoff/dmt_tx")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="of the supply, per rail, both levels")
    parser.add_argument("--engines", nargs="+", default=ENGINES)
    parser.add_argument("--srams", nargs="+", default=SRAMS)
    arguments = parser.parse_args()

    limit = arguments.supply * arguments.limit_pct / 100
    engine_drops = {}
    top_drops = {}
    try:
        for rail in RAILS:
            for folder in (arguments.engine_run, arguments.top_run):
                supply = stated_supply(folder, rail)
                expected = arguments.supply if RAILS[rail] == "power" else 0.0
                if supply is not None and abs(supply - expected) > 1e-4:
                    raise InputError(f"{folder}: the {rail} run states a supply of {supply} V, not {expected} V")
            worst = worst_voltages(arguments.engine_run, rail, set(arguments.srams))
            for name, (voltage, pins) in worst.items():
                engine_drops[(name, rail)] = (drop(voltage, rail, arguments.supply), pins)
            worst = worst_voltages(arguments.top_run, rail, set(arguments.engines))
            for name, (voltage, pins) in worst.items():
                top_drops[(name, rail)] = (drop(voltage, rail, arguments.supply), pins)
    except (InputError, OSError, csv.Error) as error:
        print(f"SRAM IR ERROR: {error}")
        sys.exit(2)

    # Table
    print(f"Static drop at each SRAM's supply pins: engine run {arguments.engine_run}, top run {arguments.top_run}")
    print(f"Top drop is the worst of the engine instance's own pins in the top run. "
          f"Limit {limit * 1000:.2f} mV per rail ({arguments.limit_pct:g}% of {arguments.supply:g} V).")
    print()
    header = f"{'engine':<14} {'SRAM':<32} {'rail':<4} {'engine mV':>9} {'top mV':>8} {'total mV':>8} {'% supply':>8}  result"
    print(header)
    print("-" * len(header))
    misses = []
    worst_row = None
    for rail in RAILS:
        for engine in arguments.engines:
            top_mv = top_drops[(engine, rail)][0] * 1000
            for sram in arguments.srams:
                engine_mv = engine_drops[(sram, rail)][0] * 1000
                total_mv = engine_mv + top_mv
                share = total_mv / (arguments.supply * 1000) * 100
                passed = total_mv <= limit * 1000 + 1e-9
                print(f"{engine:<14} {sram:<32} {rail:<4} {engine_mv:9.3f} {top_mv:8.3f} {total_mv:8.3f} {share:8.3f}  "
                      f"{'pass' if passed else 'MISS'}")
                if not passed:
                    misses.append((engine, sram, rail))
                if worst_row is None or total_mv > worst_row[0]:
                    worst_row = (total_mv, share, engine, sram, rail)
    print()
    for rail in RAILS:
        pins = ", ".join(f"{engine} {top_drops[(engine, rail)][1]}" for engine in arguments.engines)
        print(f"{rail} pin rows taken per engine in the top run: {pins}")

    # Verdict
    total_mv, share, engine, sram, rail = worst_row
    figures = f"worst {rail} {total_mv:.3f} mV ({share:.3f}%) at {engine} {sram}, limit {limit * 1000:.2f} mV"
    if misses:
        print(f"SRAM IR FAIL: {len(misses)} of {len(arguments.engines) * len(arguments.srams) * len(RAILS)} "
              f"SRAM rails over the limit, {figures}")
        sys.exit(1)
    print(f"SRAM IR PASS: {len(arguments.engines) * len(arguments.srams)} SRAMs on {len(RAILS)} rails, {figures}")


if __name__ == "__main__":
    main()
