#!/usr/bin/env python3
import argparse
import gzip
import sys

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")


class FeedError(Exception):
    pass


# DEF READING

def statements(path, sections):
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    tokens = []
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" or words[0] == "DIEAREA":
                    yield None, words
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise FeedError(f"{path}: section {section} has no END")


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise FeedError(f"expected '(' but found {tokens[index]!r}")
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) < 2:
        raise FeedError("point with fewer than two coordinates")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), index + 1


def special_net(tokens):
    """Wires (layer, x0, y0, x1, y1, width) and vias (name, x, y) of one SPECIALNETS entry."""
    wires = []
    vias = []
    index = 2
    count = len(tokens)
    while index < count:
        token = tokens[index]
        starts = token == "NEW" or (token == "+" and index + 1 < count and tokens[index + 1] in WIRING)
        if not starts:
            if token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                raise FeedError(f"net {tokens[1]}: '+ {tokens[index + 1]}' is not read by this script")
            index += 1
            continue
        if token == "+":
            index += 1
            if tokens[index] == "SHIELD":
                index += 1
        index += 1
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        point = None
        while index < count:
            token = tokens[index]
            if token == "+" and tokens[index + 1] in PATH_OPTIONS:
                index += 3
            elif token == "(":
                following, index = read_point(tokens, index, point)
                if point is not None:
                    wires.append((layer, point[0], point[1], following[0], following[1], width))
                point = following
            elif token == "NEW" or token == "+":
                break
            else:
                if point is None:
                    raise FeedError(f"net {tokens[1]}: via {token} before any point")
                index += 1
                if index < count and tokens[index] in ORIENTATIONS:
                    index += 1
                if index < count and tokens[index] == "DO":
                    raise FeedError(f"net {tokens[1]}: via arrays (DO ... BY) are not read by this script")
                vias.append((token, point[0], point[1]))
    return wires, vias


def via_layers(tokens):
    layers = set()
    for index, token in enumerate(tokens):
        if token == "LAYERS":
            layers.update(tokens[index + 1:index + 4])
        elif token == "RECT":
            layers.add(tokens[index + 1])
    return layers


def read_def(path, master=None, nets=()):
    design = {"units": None, "die": None, "instances": [], "vias": {}, "wires": {}, "net_vias": {}}
    wanted = ("COMPONENTS", "VIAS", "SPECIALNETS")
    for section, tokens in statements(path, wanted):
        if section is None:
            if tokens[0] == "UNITS":
                design["units"] = int(tokens[3])
            else:
                numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
        elif not tokens or tokens[0] != "-":
            continue
        elif section == "VIAS":
            design["vias"][tokens[1]] = via_layers(tokens)
        elif section == "COMPONENTS":
            if master is None or tokens[2] != master:
                continue
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED"):
                    x = int(tokens[index + 2])
                    y = int(tokens[index + 3])
                    design["instances"].append((tokens[1], x, y, tokens[index + 5]))
                    break
            else:
                raise FeedError(f"{path}: instance {tokens[1]} is not placed")
        elif section == "SPECIALNETS" and tokens[1] in nets:
            wires, vias = special_net(tokens)
            design["wires"][tokens[1]] = wires
            design["net_vias"][tokens[1]] = vias
    if design["units"] is None or design["die"] is None:
        raise FeedError(f"{path}: no UNITS or DIEAREA")
    return design


# FRAMES

def to_block_frame(x, y, origin_x, origin_y, orientation, width, height):
    """Top coordinates of a point to the placed block's own frame (DEF units)."""
    dx = x - origin_x
    dy = y - origin_y
    frames = {
        "N": (dx, dy),
        "S": (width - dx, height - dy),
        "FN": (width - dx, dy),
        "FS": (dx, height - dy),
        "W": (dy, height - dx),
        "E": (width - dy, dx),
        "FW": (dy, dx),
        "FE": (width - dy, height - dx),
    }
    return frames[orientation]


def placed_size(orientation, width, height):
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def on_wire(x, y, wires, layer):
    for wire_layer, x0, y0, x1, y1, width in wires:
        if wire_layer != layer:
            continue
        half = width / 2
        if x0 == x1 and abs(x - x0) <= half and min(y0, y1) <= y <= max(y0, y1):
            return True
        if y0 == y1 and abs(y - y0) <= half and min(x0, x1) <= x <= max(x0, x1):
            return True
    return False


# CROSSINGS

def crossings(top, block_size, lower, upper, nets):
    width, height = block_size
    joining = {name for name, layers in top["vias"].items() if lower in layers and upper in layers}
    points = {}
    for name, origin_x, origin_y, orientation in top["instances"]:
        span_x, span_y = placed_size(orientation, width, height)
        for net in nets:
            found = set()
            for via, x, y in top["net_vias"].get(net, []):
                if not (origin_x <= x <= origin_x + span_x and origin_y <= y <= origin_y + span_y):
                    continue
                if via not in top["vias"]:
                    raise FeedError(f"via {via} at ({x}, {y}) over {name} is not in the top's VIAS section")
                if via in joining:
                    found.add(to_block_frame(x, y, origin_x, origin_y, orientation, width, height))
            points[(name, net)] = found
    return points


def common_points(points, instances, net):
    sets = [points[(name, net)] for name in instances]
    common = set.intersection(*sets) if sets else set()
    return sorted(common, key=lambda point: (point[0], point[1]))


# OUTPUT

def format_sources(net, points, layer, units):
    lines = [f"sources.{net} = ["]
    for x, y in points:
        lines.append(f'    ["{layer}", {x / units:.3f}, {y / units:.3f}],')
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/dmt_tx/place.def")
    parser.add_argument("--block", default="build/dmt_engine/final.def")
    parser.add_argument("--master", default="dmt_engine")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lower", default="M5", help="the block's pin layer")
    parser.add_argument("--upper", default="M6", help="the top's strap layer over the block")
    parser.add_argument("--output", default="signoff/dmt_engine.feed.toml")
    parser.add_argument("--lines", action="store_true", help="also print the sources lines alone")
    arguments = parser.parse_args()

    try:
        top = read_def(arguments.top, master=arguments.master, nets=arguments.nets)
        block = read_def(arguments.block, nets=arguments.nets)
    except (OSError, FeedError, ValueError, IndexError) as error:
        sys.exit(f"engine_feed: {error}")

    # Instances and units
    if not top["instances"]:
        sys.exit(f"engine_feed: no instance of {arguments.master} in {arguments.top}")
    if top["units"] != block["units"]:
        sys.exit(f"engine_feed: DEF units differ ({top['units']} and {block['units']})")
    units = block["units"]
    die = block["die"]
    block_size = (die[2] - die[0], die[3] - die[1])
    if die[0] != 0 or die[1] != 0:
        sys.exit(f"engine_feed: {arguments.block} has its die origin away from (0, 0)")

    # Crossings in each instance
    try:
        points = crossings(top, block_size, arguments.lower, arguments.upper, arguments.nets)
    except FeedError as error:
        sys.exit(f"engine_feed: {error}")
    names = [instance[0] for instance in top["instances"]]
    failed = False
    kept = {}
    for net in arguments.nets:
        kept[net] = common_points(points, names, net)
        counts = ", ".join(f"{name} {len(points[(name, net)])}" for name in names)
        print(f"{net}: {arguments.lower}-{arguments.upper} vias per instance: {counts}")
        print(f"{net}: {len(kept[net])} points held by all {len(names)} instances")
        if not kept[net]:
            print(f"engine_feed: no {net} crossing is common to every instance", file=sys.stderr)
            failed = True

    # Each point on the block's own straps
    for net in arguments.nets:
        wires = block["wires"].get(net, [])
        if not any(wire[0] == arguments.lower for wire in wires):
            print(f"engine_feed: {arguments.block} has no {arguments.lower} wire on {net}", file=sys.stderr)
            failed = True
            continue
        stray = [point for point in kept[net] if not on_wire(point[0], point[1], wires, arguments.lower)]
        for x, y in stray[:10]:
            print(f"engine_feed: {net} point ({x / units:.3f}, {y / units:.3f}) is on no {arguments.lower} "
                  f"wire of {net} in {arguments.block}", file=sys.stderr)
        if stray:
            print(f"engine_feed: {len(stray)} of {len(kept[net])} {net} points are off the block's straps; "
                  f"a top grid built on an older outline or grid of the block gives this", file=sys.stderr)
            failed = True
    if failed:
        sys.exit(1)

    # Sources file
    command = (f"scripts/engine_feed.py --top {arguments.top} --block {arguments.block} "
               f"--output {arguments.output}")
    lines = [
        f"# Generated by {command}",
        f"# {arguments.upper} crossings of the top over every {arguments.master} instance, in the block's frame.",
        "# Do not edit: rerun the command after the top's or the block's power grid changes.",
        "[power]",
    ]
    sources = []
    for net in arguments.nets:
        sources += format_sources(net, kept[net], arguments.lower, units)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines + sources) + "\n")
    print(f"wrote {arguments.output}")
    if arguments.lines:
        print("\n".join(sources))


if __name__ == "__main__":
    main()
