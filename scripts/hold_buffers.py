#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from scan_chains import ChainError, index_pins, read_netlists

HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")

CLASSES = [
    ("scan_same_gate", "scan input, launch and capture behind one clock gate"),
    ("scan_both_free", "scan input, launch and capture on the free tree"),
    ("scan_gate_free", "scan input, one end gated and one free"),
    ("scan_across_gates", "scan input, launch and capture behind two clock gates"),
    ("scan_from_port", "scan input from a port or an engine"),
    ("data", "functional D pin"),
    ("sram", "SRAM input"),
    ("engine_scan", "engine scan_in pin"),
    ("engine_other", "engine input, other than scan_in"),
    ("gate_enable", "clock gate enable"),
    ("output", "output port"),
    ("other", "other input"),
]


# PIN DIRECTIONS
# Output pins of every master, from the LEF files.
def read_outputs(paths):
    outputs = collections.defaultdict(set)
    macros = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros.add(macro)
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, macros


def base_pin(pin_bit):
    return pin_bit.split("[")[0]


class Design:
    def __init__(self, module, outputs, macros):
        self.module = module
        self.outputs = outputs
        missing = sorted({master for master, _ in module.instances.values() if master not in macros})
        if missing:
            raise ChainError(f"no LEF view of {', '.join(missing[:5])}")
        self.drivers = {}
        for (instance, pin_bit), net in module.pins.items():
            if base_pin(pin_bit) in outputs[module.instances[instance][0]]:
                self.drivers[net] = (instance, pin_bit)
        self.port_outputs = {module.net(bit): bit for name, (direction, bits) in module.ports.items()
                             if direction == "output" for bit in bits}
        self.branches = {}

    def master(self, instance):
        return self.module.instances[instance][0]

    def pin(self, instance, pin_bit):
        return self.module.pins.get((instance, pin_bit))

    # The loads that a net reaches through hold buffers, and the buffers on the way.
    def endpoints(self, net):
        found = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_outputs:
                found.append(("port", self.port_outputs[net]))
            for instance, pin_bit in self.module.loads.get(net, []):
                if HOLD_BUFFER.match(instance):
                    todo.append(self.pin(instance, "Y"))
                else:
                    found.append((instance, pin_bit))
        return found

    # The cell that launches into a net, back through hold buffers and repeaters.
    def launch(self, net):
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net)
            instance, pin_bit = driver
            if HOLD_BUFFER.match(instance) or REPEATER.match(self.master(instance)):
                net = self.pin(instance, "A")
                continue
            return driver
        raise ChainError(f"no launch found for {net}")

    # The clock gate that a register hangs behind, or "" on the free tree.
    def branch(self, instance):
        if instance in self.branches:
            return self.branches[instance]
        net = self.pin(instance, "CLK")
        gate = ""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                break
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                gate = driver[0]
                break
            if not REPEATER.match(master):
                break
            net = self.pin(driver[0], "A")
        self.branches[instance] = gate
        return gate

    def classify(self, instance, pin_bit):
        if instance == "port":
            return "output"
        master = self.master(instance)
        pin = base_pin(pin_bit)
        if master.startswith(("fakeram", "fakeregfile")):
            return "sram"
        if master == "dmt_engine":
            return "engine_scan" if pin == "scan_in" else "engine_other"
        if CLOCK_GATE.match(master):
            return "gate_enable" if pin == "ENA" else "other"
        if FLOP.match(master) and pin == "D":
            return "data"
        if FLOP.match(master) and pin == "SI":
            source, _ = self.launch(self.pin(instance, pin_bit))
            if source == "port" or not FLOP.match(self.master(source)):
                return "scan_from_port"
            launch_gate = self.branch(source)
            capture_gate = self.branch(instance)
            if launch_gate == capture_gate:
                return "scan_same_gate" if launch_gate else "scan_both_free"
            if launch_gate and capture_gate:
                return "scan_across_gates"
            return "scan_gate_free"
        return "other"


# The class of a hold buffer is that of its endpoints, the first in the list
# above where they differ.
def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a routed netlist by the endpoints they serve.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every master, once each")
    parser.add_argument("--gates", action="store_true", help="also count scan buffers between each pair of clock gates")
    options = parser.parse_args()

    try:
        outputs, macros = read_outputs(options.lef)
        modules = read_netlists([options.netlist])
        if options.top not in modules:
            raise ChainError(f"no module {options.top} in {options.netlist}")
        module = modules[options.top]
        index_pins(module, modules)
        design = Design(module, outputs, macros)
    except (OSError, ChainError) as error:
        sys.exit(f"hold_buffers: {error}")

    order = [name for name, _ in CLASSES]
    counts = collections.Counter()
    pairs = collections.Counter()
    buffers = [name for name in module.instances if HOLD_BUFFER.match(name)]
    for name in buffers:
        if design.pin(name, "Y") is None:
            sys.exit(f"hold_buffers: {name} drives no net")
        served = design.endpoints(design.pin(name, "Y"))
        if not served:
            counts["other"] += 1
            continue
        classes = [design.classify(*endpoint) for endpoint in served]
        chosen = min(classes, key=order.index)
        counts[chosen] += 1
        if options.gates and chosen == "scan_across_gates":
            instance, pin_bit = next(endpoint for endpoint, kind in zip(served, classes) if kind == chosen)
            source, _ = design.launch(design.pin(instance, pin_bit))
            pairs[(design.branch(source), design.branch(instance))] += 1

    # Every scan input, with or without a hold buffer, for the rate of each class.
    connections = collections.Counter()
    for instance, (master, _) in module.instances.items():
        if FLOP.match(master) and design.pin(instance, "SI") is not None:
            connections[design.classify(instance, "SI")] += 1

    cells = sum(1 for master, _ in module.instances.values()
                if not master.startswith(("TAPCELL", "FILLER", "dmt_engine")))
    print(f"hold_buffers {options.top}: {len(buffers)} hold buffers among {cells} cells")
    for name, meaning in CLASSES:
        inputs = f" on {connections[name]:5d} scan inputs" if name.startswith("scan_") else " " * 20
        print(f"hold_buffers {options.top}: {name:18} {counts[name]:6d}{inputs}  {meaning}")
    for (launch, capture), count in pairs.most_common(20):
        print(f"hold_buffers {options.top}: across {launch} -> {capture}: {count}")
    if sum(counts.values()) != len(buffers):
        sys.exit(f"hold_buffers: {len(buffers) - sum(counts.values())} buffers left unclassified")


if __name__ == "__main__":
    main()
