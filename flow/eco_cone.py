#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist, as Tcl lists for an ECO script."""
import argparse
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
FUNCTION = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$")
SCAN_TWIN = re.compile(r"^DFFHQN(x\d+)(_ASAP7_75t_\w+)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    """A Tcl word in braces, which keeps brackets and dollar signs as they are."""
    return "{" + text + "}"


def lef_outputs(paths):
    """Output pins of every macro in the LEF files: {master: {pin}}."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and input ports, from a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for direction, high, low, name in PORT.findall(body):
        if direction != "input":
            continue
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        connections = {pin: plain(re.sub(r"\s+", "", net) if not net.startswith("\\") else net)
                       for pin, net in CONNECTION.findall(pins)}
        instances[plain(name)] = (master, connections)
    return instances, inputs


class Netlist:
    """Drivers and logic signatures of a flat netlist's nets."""

    def __init__(self, path, outputs):
        self.instances, self.inputs = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                sys.exit(f"eco_cone: no LEF for {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.registers = {name for name, (master, _) in self.instances.items() if SEQUENTIAL.match(master)}
        self.signature = {}

    def signature_of(self, net, table):
        """A number for the logic that drives a net, equal in two netlists for equal logic.

        Buffers are transparent, sizes and Vt are ignored, and inputs count by pin name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in self.inputs:
                key = ("port", current)
            elif current not in self.driver:
                key = ("undriven", current)
            else:
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                function = FUNCTION.sub("", master)
                if name in self.registers:
                    key = ("register", name, pin)
                else:
                    inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs[master])
                    missing = [n for _, n in inputs if n not in self.signature]
                    if missing:
                        stack.extend(missing)
                        continue
                    if function == "BUF":
                        self.signature[current] = self.signature[inputs[0][1]]
                        stack.pop()
                        continue
                    key = (function, pin, tuple((p, self.signature[n]) for p, n in inputs))
            self.signature[current] = table.setdefault(key, len(table))
            stack.pop()
        return self.signature[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--reference", required=True, help="the netlist of the database")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers' instances")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, for pin directions")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = lef_outputs(arguments.lef)
    new = Netlist(arguments.netlist, outputs)
    old = Netlist(arguments.reference, outputs)
    instances = new.instances

    patterns = arguments.registers.split()
    matches = [re.compile(".*".join(map(re.escape, pattern.replace("\\", "").split("*"))) + "$")
               for pattern in patterns]
    changed = sorted(name for name in new.registers if any(match.match(name) for match in matches))
    if not changed:
        sys.exit(f"eco_cone: no register matches {patterns}")
    missing = [name for name in changed if name not in old.registers]
    if missing:
        sys.exit(f"eco_cone: changed registers missing from the database: {missing[:4]}")

    # Synthesis may name its clock gates afresh, and those stay as they are
    # in the database, so only flops count as added.
    added = sorted(name for name in new.registers
                   if name not in old.registers and instances[name][0].startswith("DFF"))

    # LOGIC THAT THE DATABASE HAS
    # A net whose logic the database already computes, down to the same
    # registers and ports, is taken from the database's driver of it.
    table = {}
    for net in old.driver:
        old.signature_of(net, table)
    existing = {}
    for net, signature in old.signature.items():
        if net in old.driver and net not in old.inputs:
            existing.setdefault(signature, net)

    # CONES
    # Each changed or added register's data input is traced back to such
    # nets, to registers that the database has and to input ports.
    cone = set(added)
    boundary = {}
    stack = [instances[name][1]["D"] for name in changed + added]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs:
            boundary[net] = ("port", net)
            continue
        if net not in new.driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        name, pin = new.driver[net]
        master, pins = instances[name]
        if name in added:
            continue
        if name in new.registers:
            if name not in old.registers:
                sys.exit(f"eco_cone: {name} drives a cone but is not in the database")
            boundary[net] = ("pin", f"{name} {pin}")
            continue
        signature = new.signature_of(net, table)
        if signature in existing:
            boundary[net] = ("pin", "%s %s" % old.driver[existing[signature]])
            continue
        cone.add(name)
        stack.extend(net for pin, net in pins.items() if pin not in outputs[master])

    # CLOCKS OF NEW REGISTERS
    # A new flop takes the leaf clock net of the nearest-named kept flop on the
    # same clock, since the database's tree has its own buffers.
    siblings = {}
    for name in added:
        clock = instances[name][1]["CLK"]
        kept = [other for other in new.registers
                if other in old.registers and instances[other][1].get("CLK") == clock]
        if not kept:
            sys.exit(f"eco_cone: no kept flop shares the clock of {name}")
        siblings[name] = max(kept, key=lambda other: (len(os.path.commonprefix([name, other])), other))

    # NETS
    names = {}

    def net_ref(net):
        if net in boundary:
            return boundary[net]
        if net not in names:
            names[net] = f"{arguments.prefix}net_{len(names)}"
        return ("new", names[net])

    # Added flops are placed as scan flops, which the layout script joins to
    # their clock neighbour's chain.
    cells = []
    connections = []
    for index, name in enumerate(sorted(cone)):
        master, pins = instances[name]
        new_name = name if name in added else f"{arguments.prefix}cell_{index}"
        if name in added:
            master = SCAN_TWIN.sub(r"SDFH\1\2", master)
        cells.append((new_name, master))
        for pin, net in sorted(pins.items()):
            if name in added and pin == "CLK":
                connections.append((new_name, pin, ("pin", f"{siblings[name]} CLK")))
            else:
                connections.append((new_name, pin, net_ref(net)))
    for name in changed:
        connections.append((name, "D", net_ref(instances[name][1]["D"])))

    with open(arguments.output, "w") as handle:
        handle.write(f"# {len(changed)} changed registers, {len(added)} added, {len(cone) - len(added)} gates\n")
        handle.write("set eco_changed {\n" + "".join(f"    {tcl_word(n)}\n" for n in changed) + "}\n")
        handle.write("set eco_cells {\n" + "".join(f"    {{{tcl_word(n)} {m}}}\n" for n, m in cells) + "}\n")
        handle.write("set eco_siblings {\n" + "".join(f"    {{{tcl_word(n)} {tcl_word(siblings[n])}}}\n"
                                                   for n in added) + "}\n")
        handle.write("set eco_connections {\n")
        for name, pin, (kind, ref) in connections:
            if kind == "pin":
                inst, other = ref.rsplit(" ", 1)
                ref = f"{tcl_word(inst)} {other}"
            else:
                ref = tcl_word(ref)
            handle.write(f"    {{{tcl_word(name)} {pin} {kind} {ref}}}\n")
        handle.write("}\n")

    masters = {}
    for name in cone:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    print(f"eco_cone: {len(changed)} changed registers, {len(added)} added, "
          f"{len(cone) - len(added)} gates, {len(boundary)} nets from the database")
    for name in added:
        print(f"eco_cone: added {name}, clocked as {siblings[name]}")
    for master, count in sorted(masters.items()):
        print(f"eco_cone: {count:5d} {master}")


if __name__ == "__main__":
    main()
