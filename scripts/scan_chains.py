#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\(\*.*?\*\)"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")

# A stage of a two-flop synchronizer (dmt_sync, instances u_*_sync): its
# instance, the stage and the bit.
SYNC_STAGE = re.compile(r"^\\?((?:.*\.)?u_\w+_sync)\.stage\[(\d+)\]((?:\[\d+\])?)\$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, bit names from the most significant)
        self.vectors = {}       # vector name -> (msb, lsb)
        self.instances = {}     # name -> (master, {pin: net})
        self.loads = {}         # net -> [(instance, pin bit)]
        self.pins = {}          # (instance, pin bit) -> net
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


# PARSING
# A structural netlist: ports, wires, instances with named connections and
# plain assignments between nets.
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token


def parse_range(items, position):
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        bounds = "".join(items[position + 1:close]).split(":")
        msb = int(bounds[0])
        lsb = int(bounds[-1])
        return (msb, lsb), close + 1
    return None, position


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(module, items):
    """Bits of a connection, most significant first; None for a constant bit."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
        elif "'" in item:
            width = int(item.split("'")[0] or 1)
            bits.extend([None] * width)
            position += 1
        elif item.isdigit():
            bits.append(None)
            position += 1
        else:
            bounds, after = parse_range(items, position + 1)
            if bounds is not None:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                bits.extend(f"{item}[{index}]" for index in range(msb, lsb + step, step))
            elif item in module.vectors:
                bits.extend(bit_names(item, module.vectors[item]))
            else:
                bits.append(item)
            position = after
    return bits


def split_connections(items):
    connections = {}
    depth = 0
    pin = None
    start = 0
    for position, item in enumerate(items):
        if item == "." and depth == 1:
            pin = items[position + 1]
        elif item == "(":
            depth += 1
            if depth == 2:
                start = position + 1
        elif item == ")":
            depth -= 1
            if depth == 1 and pin is not None:
                connections[pin] = items[start:position]
                pin = None
    return connections


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        statement = []
        module = None
        for token in tokens(text):
            if token == "endmodule":
                modules[module.name] = module
                module = None
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            parse_statement(module, statement[:-1])
            if statement[0] == "module":
                module = Module(statement[1])
            statement = []
    return modules


def parse_statement(module, items):
    if not items or items[0] == "module":
        return
    keyword = items[0]
    if keyword in ("input", "output", "inout", "wire"):
        bounds, position = parse_range(items, 1)
        names = [item for item in items[position:] if item != ","]
        for name in names:
            if bounds is not None:
                module.vectors[name] = bounds
            if keyword != "wire":
                module.ports[name] = (keyword, bit_names(name, bounds))
    elif keyword == "assign":
        equals = items.index("=")
        left = parse_expression(module, items[1:equals])
        right = parse_expression(module, items[equals + 1:])
        for target, source in zip(left, right):
            if source is not None:
                module.aliases[target] = source
    else:
        master = keyword
        position = 1
        if items[position] == "#":
            depth = 0
            while True:
                position += 1
                if items[position] == "(":
                    depth += 1
                elif items[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            position += 1
        name = items[position]
        pins = {}
        for pin, expression in split_connections(items[position + 1:]).items():
            pins[pin] = parse_expression(module, expression)
        module.instances[name] = (master, pins)


# CONNECTIVITY
# A pin of a child module connects bit by bit, most significant bit first.
def index_pins(module, modules):
    for name, (master, pins) in module.instances.items():
        child = modules.get(master)
        for pin, bits in pins.items():
            if child is not None and pin in child.ports:
                names = child.ports[pin][1]
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            if len(names) != len(bits):
                raise ChainError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(names)}")
            for pin_bit, net in zip(names, bits):
                if net is not None:
                    net = module.net(net)
                    module.pins[(name, pin_bit)] = net
                    module.loads.setdefault(net, []).append((name, pin_bit))


def pin_net(module, instance, pin_bit):
    return module.pins.get((instance, pin_bit))


# TRACING
# From a net, through buffers and inverters, to the one place that takes the
# chain on: a scan input, a child's scan_in pin or a scan_out port.
def next_stage(module, modules, net, outputs):
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                driven = pin_net(module, instance, "Y")
                if driven is not None:
                    todo.append((driven, inverted ^ bool(INVERTER.match(master))))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inverted))
            elif master in modules and pin.startswith("scan_in["):
                found.append(("child", (instance, pin), inverted))
    return found


def scan_index(pin_bit):
    return int(pin_bit[pin_bit.index("[") + 1:-1])


# SYNCHRONIZERS
# The stage that must follow each synchronizer flop on a chain: every stage but
# the last drives the next stage of its own bit and nothing else, since a first
# stage may be metastable.
def sync_successors(module):
    stages = {}
    for instance, (master, _) in module.instances.items():
        match = SYNC_STAGE.match(instance)
        if match and SCAN_FLOP.match(master):
            wrapper, stage, bit = match.groups()
            stages.setdefault(wrapper + bit, {})[int(stage)] = instance
    successors = {}
    for members in stages.values():
        for stage, instance in members.items():
            if stage + 1 in members:
                successors[instance] = members[stage + 1]
    return successors


def trace_chain(modules, module, start_bit, outputs, on_chain, cache, successors):
    """The chain from one scan_in bit: (end, length, inverted, route), or a fault."""
    start = scan_index(start_bit)
    net = module.net(start_bit)
    length = 0
    inverted = 0
    route = []
    last = start_bit
    while True:
        found = next_stage(module, modules, net, outputs)
        if not found:
            return f"chain {start}: breaks after {last}, {length} flops in"
        if len(found) > 1:
            places = ", ".join(str(place[1]) for place in found[:4])
            return f"chain {start}: forks after {last} into {places}"
        kind, place, parity = found[0]
        if last in successors and (kind != "flop" or place != successors[last]):
            load = place if kind == "flop" else f"scan_out[{place}]" if kind == "port" else ".".join(place)
            return f"chain {start}: synchronizer stage {last} drives {load}, not {successors[last]}"
        inverted ^= parity
        if kind == "port":
            return place, length, inverted, route
        if place in on_chain:
            label = place if kind == "flop" else ".".join(place)
            return f"chain {start}: {label} is also on chain {on_chain[place]}"
        on_chain[place] = start

        # A scan flop stores its scan input and drives its complement.
        if kind == "flop":
            length += 1
            inverted ^= 1
            last = place
            net = pin_net(module, place, "QN")
            if net is None:
                return f"chain {start}: {place} has no QN connection"
            continue

        # A child's chain counts as its own trace gives it.
        instance, pin_bit = place
        end, child_length, child_inverted, _ = trace_module(modules, module.instances[instance][0], cache)[scan_index(pin_bit)]
        length += child_length
        inverted ^= child_inverted
        route.append((instance, child_length))
        last = f"{instance}.scan_out[{end}]"
        net = pin_net(module, instance, f"scan_out[{end}]")
        if net is None:
            return f"chain {start}: {last} is unconnected"


def trace_module(modules, name, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    index_pins(module, modules)
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ChainError(f"{name} has no scan_in or scan_out port")
    outputs = {module.net(bit): scan_index(bit) for bit in module.ports["scan_out"][1]}
    on_chain = {}
    chains = {}
    faults = []
    successors = sync_successors(module)
    for start_bit in sorted(module.ports["scan_in"][1], key=scan_index):
        chain = trace_chain(modules, module, start_bit, outputs, on_chain, cache, successors)
        if isinstance(chain, str):
            faults.append(chain)
        elif chain[0] != scan_index(start_bit):
            faults.append(f"chain {scan_index(start_bit)}: leaves at scan_out[{chain[0]}]")
        else:
            chains[scan_index(start_bit)] = chain

    # Every scan flop and every chain of a child is on a chain.
    loose = [instance for instance, (master, _) in module.instances.items()
             if SCAN_FLOP.match(master) and instance not in on_chain]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, the first {loose[0]}")
    for instance, (master, _) in module.instances.items():
        if master in modules:
            for bit in modules[master].ports["scan_in"][1]:
                if (instance, bit) not in on_chain:
                    faults.append(f"{instance}.{bit} is on no chain")
    if faults:
        raise ChainError("\n".join(f"{name} {fault}" for fault in faults))
    cache[name] = chains
    return chains


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its hardened children")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="write each chain's length and inversion for the testbench")
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    if options.top not in modules:
        sys.exit(f"scan_chains: no module {options.top}")
    try:
        chains = trace_module(modules, options.top, {})
    except ChainError as error:
        print(error)
        print(f"scan_chains {options.top}: FAIL")
        sys.exit(1)

    lines = []
    for start in sorted(chains):
        end, length, inverted, route = chains[start]
        through = "".join(f" {instance} {count}," for instance, count in route)
        polarity = "inverted" if inverted else "true"
        print(f"scan_chains {options.top} chain {start}:{through} {length} flops, {polarity} at scan_out[{end}]")
        lines.append(f"+length_{start}={length}")
        lines.append(f"+invert_{start}={inverted}")
    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
