#!/usr/bin/env python3
import collections
import os
import re
import sys

# TARGETS
ENGINE_PINS = {
    "west": ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in", "test_mode", "scan_en", "scan_in"],
    "east": ["ring_out", "scan_out"],
    "north": ["sym_start", "sym_skip", "sym_apply", "lnk_data", "lnk_valid", "lnk_last", "lnk_ready"],
    "south": ["smp_data", "smp_sof", "tail_data"],
}
TOP_PINS = {
    "west": ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_clk", "ring_in", "ring_out", "test_mode", "scan_en", "scan_in", "scan_out"],
    "north": ["bs_data", "bs_valid", "bs_sof", "bs_ready"],
    "south": ["dac_a", "dac_b", "dac_sof", "dac_valid"],
}
TARGETS = {
    "dmt_engine": {"pins": ENGINE_PINS, "aspect": (1.0, 1.5), "utilization": 62, "top_layer": "M5", "supply_layer": "M5",
                   "chains": {index: "clk" for index in range(8)} | {8: "ring_clk"}},
    "dmt_tx": {"pins": TOP_PINS, "aspect": (1.6, 2.4), "utilization": 62, "top_layer": "M7", "supply_layer": "M9",
               "chains": {index: "lo" for index in range(9)} | {index: "hi" for index in range(9, 18)}
               | {index: "clk" for index in range(18, 22)} | {22: "ring_clk"}, "channel": 12.0},
}

failures = []


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# LEF AND DEF
def read_lef(paths):
    masters, layers = {}, []
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2 and re.fullmatch(r"M\d+", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}})
                elif macro is not None and words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters, layers


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [part.split() for part in found.group(1).split(";") if part.strip()] if found else []

    components = {}
    for words in section("COMPONENTS"):
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        at = (int(words[place + 2]) / units, int(words[place + 3]) / units, words[place + 5]) if place else None
        components[words[1]] = {"master": words[2], "at": at}
    pins = {}
    for words in section("PINS"):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM")), None)
        at = (int(words[place + 2]) / units, int(words[place + 3]) / units) if place else None
        special = "SPECIAL" in words
        pins[words[1]] = {"net": words[words.index("NET") + 1], "layer": layer, "at": at, "special": special}
    nets = {}
    for words in section("NETS"):
        ends = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[1]] = [(inst, pin) for inst, pin in ends]
    supply_layers = set()
    for words in section("SPECIALNETS"):
        supply_layers |= {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")}
    return die, components, pins, nets, supply_layers


def size_of(component, masters):
    width, height = masters[component["master"]]["size"]
    return (height, width) if component["at"][2] in ("E", "W", "FE", "FW") else (width, height)


def bus_name(port):
    return port.split("[")[0]


# CHECKS
def main(design, def_path):
    target = TARGETS[design]
    masters, layers = read_lef(os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split())
    die, components, pins, nets, supply_layers = read_def(def_path)
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0

    # OUTLINE AND UTILIZATION
    aspect = max(width, height) / min(width, height)
    check(target["aspect"][0] - 0.01 <= aspect <= target["aspect"][1] + 0.01, f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
    setting = float(os.environ["CORE_UTILIZATION"])
    check(setting == target["utilization"], f"starting utilization setting {setting:g}%")
    margin = float(os.environ["CORE_MARGIN"])
    core = (width - 2 * margin) * (height - 2 * margin)
    macros = {name: part for name, part in components.items() if masters[part["master"]]["class"].startswith("BLOCK")}
    cells = {name: part for name, part in components.items() if name not in macros and masters[part["master"]]["class"].startswith("CORE")}
    cell_area = sum(size_of(part, masters)[0] * size_of(part, masters)[1] for part in cells.values())
    macro_area = sum(size_of(part, masters)[0] * size_of(part, masters)[1] for part in macros.values())
    if design == "dmt_engine":
        used = 100 * (cell_area + macro_area) / core
        check(setting - 2 <= used <= setting + 8, f"placed utilization {used:.1f}% (cells and SRAMs over the core)")
    else:
        # The engines fix most of the outline; the strips start at the plan's
        # widths and only grow, so the top's cells may fill them less.
        used = 100 * cell_area / (core - macro_area)
        check(used <= setting + 8, f"placed utilization {used:.1f}% (cells over the core outside the engines)")
    check(all(part["at"] for part in components.values()), "every instance is placed")

    # KEEP-OUTS
    halo = float(os.environ["MACRO_PLACE_HALO"])
    intruders = []
    for name, macro in macros.items():
        mx, my = macro["at"][:2]
        mw, mh = size_of(macro, masters)
        for cell_name, cell in cells.items():
            cx, cy = cell["at"][:2]
            cw, ch = size_of(cell, masters)
            if cx < mx + mw + halo - 0.01 and cx + cw > mx - halo + 0.01 and cy < my + mh + halo - 0.01 and cy + ch > my - halo + 0.01:
                intruders.append(f"{cell_name} by {name}")
    check(not intruders, f"no cell within {halo:g} um of a macro" + (f": {intruders[:3]}" if intruders else ""))

    # MACRO ORIENTATION
    if design == "dmt_engine":
        # Pins on the west edge (N) face east, mirrored ones (FN) face west: each must face the middle.
        wrong = [name for name, macro in macros.items()
                 if macro["at"][2] not in ("N", "FN") or (macro["at"][2] == "N") != (macro["at"][0] + size_of(macro, masters)[0] / 2 > (x0 + x1) / 2)]
        check(not wrong, f"{len(macros)} SRAMs face their pins into the core" + (f", not {wrong}" if wrong else ""))
    else:
        engines = {name: macro for name, macro in macros.items() if macro["master"] == "dmt_engine"}
        check(len(engines) == 8 and all(macro["at"][2] == "N" for macro in engines.values()), f"{len(engines)} engines, all in R0")
        rows = collections.defaultdict(list)
        for name, macro in engines.items():
            match = re.search(r"u_engine_(lo|hi)(\d)", name)
            rows[match.group(1) if match else "?"].append((int(match.group(2)) if match else -1, macro["at"][0], macro["at"][1]))
        placed_in_order = all(sorted(row, key=lambda item: item[1]) == sorted(row) for row in rows.values())
        north_low = rows["lo"] and rows["hi"] and min(item[2] for item in rows["lo"]) > max(item[2] for item in rows["hi"])
        check(placed_in_order and bool(north_low), "lo0 to lo3 north and hi0 to hi3 south, west to east")
        boxes = [(macro["at"][0], macro["at"][1], *size_of(macro, masters)) for macro in engines.values()]
        gaps = []
        for ax, ay, aw, ah in boxes:
            east = [bx - (ax + aw) for bx, by, bw, bh in boxes if abs(by - ay) < 1 and bx > ax]
            north = [by - (ay + ah) for bx, by, bw, bh in boxes if abs(bx - ax) < 1 and by > ay]
            gaps += [min(east)] if east else []
            gaps += [min(north)] if north else []
        widest = max(gaps, default=0.0)
        check(widest <= target["channel"] + 0.01, f"channels at most {target['channel']:g} um (widest {widest:.2f})")

    # PIN SIDES
    misplaced = []
    for port, pin in pins.items():
        if pin["special"]:
            continue
        side = [edge for edge, names in target["pins"].items() if bus_name(port) in names]
        if not side or not pin["at"]:
            misplaced.append(f"{port} unplaced" if side else f"{port} has no side")
            continue
        x, y = pin["at"]
        found = "west" if abs(x - x0) < 1 else "east" if abs(x - x1) < 1 else "south" if abs(y - y0) < 1 else "north" if abs(y - y1) < 1 else "inside"
        if found != side[0]:
            misplaced.append(f"{port} on {found}")
    check(not misplaced, "every pin on its edge" + (f": {misplaced[:4]}" if misplaced else ""))
    if design == "dmt_engine":
        clock_y = pins["clk"]["at"][1]
        check(abs(clock_y - height / 2) < 0.05 * height, f"clock pin at mid-height ({clock_y:.2f} of {height:.2f} um)")

    # ROUTING LAYERS
    check(os.environ["MAX_ROUTING_LAYER"] == target["top_layer"], f"signal routing up to {os.environ['MAX_ROUTING_LAYER']}")
    top = layers.index(target["top_layer"])
    high = sorted({pin["layer"] for pin in pins.values() if not pin["special"] and pin["layer"] in layers and layers.index(pin["layer"]) > top})
    check(not high, f"signal pins on {target['top_layer']} or below" + (f", not {high}" if high else ""))
    supply_top = layers.index(target["supply_layer"])
    supply_layers |= {pin["layer"] for pin in pins.values() if pin["special"] and pin["layer"]}
    high = sorted(layer for layer in supply_layers if layer in layers and layers.index(layer) > supply_top)
    check(not high, f"supply wires on {target['supply_layer']} or below" + (f", not {high}" if high else ""))

    # SCAN CHAINS
    if target["chains"] is not None:
        check_chains(target["chains"], masters, components, pins, nets)

    print(f"{design}: {'FAIL, ' + str(len(failures)) + ' targets missed' if failures else 'all targets met'}")
    return 1 if failures else 0


def check_chains(chains, masters, components, pins, nets):
    on = collections.defaultdict(list)
    for net, ends in nets.items():
        for end in ends:
            on[end].append(net)
    port_net = {port: pin["net"] for port, pin in pins.items()}

    def direction(inst, pin):
        return masters[components[inst]["master"]]["pins"].get(pin, "") if inst in components else ""

    def through_buffers(net, wanted):
        """The ends of kind wanted (a pin name or 'PORT') behind a net, through buffers and pairs of inverters."""
        found, todo, seen = [], [(net, 0)], set()
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    if wanted == "PORT" and not inverted and direction_of_port(pin) == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if (pin == wanted or (wanted.endswith("[*]") and pin.startswith(wanted[:-3] + "["))) and not inverted \
                        and (direction(inst, pin) == "INPUT" or pin.startswith("scan_in")):
                    found.append((inst, pin))
                elif master.startswith(("BUF", "INV")) and direction(inst, pin) == "INPUT":
                    todo += [(name, inverted ^ master.startswith("INV")) for name in on[(inst, "Y")]]
        return found

    def direction_of_port(port):
        return "OUTPUT" if port.startswith("scan_out") else "INPUT"

    def clock_port(inst):
        """The clock port behind a register: back through clock gates and other logic, such as clock muxes."""
        todo, seen, ports = list(on[(inst, "CLK")]), set(), set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in nets[net]:
                if cell == "PIN":
                    ports.add(pin)
                elif direction(cell, pin) == "OUTPUT":
                    master = components[cell]["master"]
                    if master.startswith("ICG"):
                        todo += on[(cell, "CLK")]
                    elif "CLK" not in masters[master]["pins"]:
                        todo += [name for other, kind in masters[master]["pins"].items() if kind == "INPUT" for name in on[(cell, other)]]
        return next((port for port in ("clk", "ring_clk") if port in ports), None)

    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    visited, lengths = collections.Counter(), {}
    for index, clock in chains.items():
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            check(False, f"chain {index}: no scan_in[{index}] port")
            continue
        order, engines, net, ended = [], [], start, False
        while net is not None:
            shift_ins = through_buffers(net, "SI") + [end for end in through_buffers(net, "scan_in[*]") if end[0] not in engines]
            outputs = [end for end in through_buffers(net, "PORT") if end[1] == f"scan_out[{index}]"]
            if outputs and not shift_ins:
                ended = True
                break
            if len(shift_ins) != 1 or shift_ins[0][0] in order:
                break
            inst, pin = shift_ins[0]
            if pin == "SI":
                order.append(inst)
                net = on[(inst, "QN")][0] if on[(inst, "QN")] else None
            else:
                engines.append(inst)
                out = (inst, pin.replace("scan_in", "scan_out"))
                net = on[out][0] if on[out] else None
        if clock in ("lo", "hi"):
            names = [re.sub(r".*u_engine_", "", name) for name in engines]
            check(ended and not order and names == [f"{clock}{column}" for column in range(4)],
                  f"chain {index}: scan_in[{index}] through {', '.join(names) or 'no engine'} to scan_out[{index}]")
            continue
        clocks = {clock_port(inst) for inst in order}
        lengths[index] = len(order)
        visited.update(order)
        check(ended and clocks == {clock}, f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(order)} flops on {sorted(c for c in clocks if c)}")
    main_lengths = [lengths[index] for index, clock in chains.items() if clock == "clk" and index in lengths]
    if main_lengths:
        check(max(main_lengths) - min(main_lengths) <= max(2, 0.05 * max(main_lengths)), f"main chains balanced ({min(main_lengths)} to {max(main_lengths)} flops)")
    missing = flops - set(visited)
    twice = [inst for inst, count in visited.items() if count > 1]
    check(not missing and not twice, f"every one of {len(flops)} scan flops on exactly one chain" + (f", {len(missing)} on none" if missing else ""))
    plain = [name for name, part in components.items() if re.match(r"DFFHQN", part["master"])]
    check(not plain, "no plain flop left beside the reset synchronizers" + (f": {plain[:3]}" if plain else ""))
    enable = port_net.get("scan_en")
    reached = {inst for inst, pin in through_buffers(enable, "SE")} if enable else set()
    check(flops <= reached, f"scan_en reaches the SE pin of every scan flop ({len(flops & reached)} of {len(flops)})")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
