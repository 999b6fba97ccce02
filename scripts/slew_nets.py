#!/usr/bin/env python3
"""One line a net for the pins that scripts/slew_nets.tcl lists over a slew
threshold: the worst pin and its slew, the driver and its master on this
block (and on another stage's block, if given), fanout, load, the half
perimeter of the net's cells, the routed length by layer from the block's
DEF, and the global route's length by layer from its guides.

A guide is a row of gcells on one layer; its length is taken as its long
side less one gcell, so a guide of a single gcell (a via stack) counts
nothing. Lengths are in um.

usage: slew_nets.py PINS DEF [--guide FILE] [--other-def DEF] [--other-name NAME]
"""
import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


def tokens(path, start, end):
    """Tokens of one DEF section, split on white space."""
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(start + " ") or stripped == start:
                    inside = True
                continue
            if stripped.startswith("END " + end):
                return
            for token in stripped.split():
                yield token
    raise SystemExit(f"{path}: section {start} not found or not ended")


def read_components(path):
    """instance -> (master, x, y) in DEF units"""
    found = {}
    items = []
    for token in tokens(path, "COMPONENTS", "COMPONENTS"):
        items.append(token)
        if token == ";":
            if len(items) >= 3 and items[0] == "-":
                name, master = unescape(items[1]), items[2]
                x = y = None
                for i, item in enumerate(items):
                    if item in ("PLACED", "FIXED", "FIRM", "COVER") and items[i + 1] == "(":
                        x, y = int(items[i + 2]), int(items[i + 3])
                found[name] = (master, x, y)
            items = []
    return found


VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def read_nets(path, wanted):
    """net -> {"cells": [instances], "layers": {layer: length in DEF units}}"""
    found = {}
    items = []
    for token in tokens(path, "NETS", "NETS"):
        items.append(token)
        if token != ";":
            continue
        if len(items) >= 2 and items[0] == "-" and unescape(items[1]) in wanted:
            found[unescape(items[1])] = parse_net(items)
        items = []
    return found


def parse_net(items):
    cells = []
    layers = defaultdict(int)
    i = 2
    layer = None
    previous = None
    routing = False
    while i < len(items):
        token = items[i]
        if token == "(" and not routing:
            # ( instance pin ) or ( PIN name )
            if items[i + 1] != "PIN":
                cells.append(unescape(items[i + 1]))
            i = items.index(")", i) + 1
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            routing = True
            layer = items[i + 1]
            previous = None
            i += 2
            continue
        if routing and token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
            i += 1 if token == "TAPER" else 2
            continue
        if routing and token == "RECT":
            i = items.index(")", i) + 1
            continue
        if routing and token == "VIRTUAL":
            i = items.index(")", i) + 1
            previous = None
            continue
        if routing and token == "(":
            close = items.index(")", i)
            point = items[i + 1:close]
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None:
                layers[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            i = close + 1
            continue
        if routing and token == "+":
            routing = token != "+" or items[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            i += 1
            continue
        if routing and previous is not None and token not in (";",):
            # a via at the last point: the path goes on on its other layer
            match = VIA_LAYERS.search(token)
            if match and layer and layer.startswith("M"):
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                layer = high if layer == low else low
            i += 1
            continue
        i += 1
    return {"cells": cells, "layers": dict(layers)}


def read_guides(path, wanted):
    """net -> {layer: length in DEF units}; the gcell is the guides' shortest side"""
    found = {}
    name = None
    rects = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(":
                rects = []
            elif line == ")":
                if name in wanted:
                    found[name] = rects
                name = None
            elif name is None:
                name = unescape(line)
            else:
                x1, y1, x2, y2, layer = line.split()
                rects.append((int(x1), int(y1), int(x2), int(y2), layer))
    gcell = min((min(r[2] - r[0], r[3] - r[1]) for rs in found.values() for r in rs), default=0)
    lengths = {}
    for net, rects in found.items():
        layers = defaultdict(int)
        for x1, y1, x2, y2, layer in rects:
            layers[layer] += max(x2 - x1, y2 - y1) - gcell
        lengths[net] = {layer: length for layer, length in layers.items() if length > 0}
    return lengths


def layer_text(layers, units):
    if not layers:
        return "-"
    order = sorted(layers, key=lambda name: (len(name), name))
    return " ".join(f"{name}:{layers[name] / units:.1f}" for name in order)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pins")
    parser.add_argument("def_file")
    parser.add_argument("--guide")
    parser.add_argument("--other-def")
    parser.add_argument("--other-name", default="other")
    args = parser.parse_args()

    nets = {}
    header = []
    with open(args.pins) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line.rstrip())
                continue
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"{args.pins}: line not understood: {line.rstrip()}")
            pin, slew, net, driver, master, fanout, load = fields
            entry = nets.setdefault(net, {"pins": 0, "worst": None, "slew": -1.0, "driver": driver,
                                          "master": master, "fanout": int(fanout), "load": float(load)})
            entry["pins"] += 1
            if float(slew) > entry["slew"]:
                entry["slew"], entry["worst"] = float(slew), pin

    units = 1000
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    components = read_components(args.def_file)
    routed = read_nets(args.def_file, set(nets))
    guides = read_guides(args.guide, set(nets)) if args.guide else {}
    other = read_components(args.other_def) if args.other_def else {}

    for line in header:
        print(line)
    print(f"# {len(nets)} nets, {sum(e['pins'] for e in nets.values())} pins; lengths in um")
    for net, entry in sorted(nets.items(), key=lambda item: -item[1]["slew"]):
        if net not in routed:
            raise SystemExit(f"{args.def_file}: net {net} not found")
        cells = [components[c] for c in routed[net]["cells"] if c in components]
        xs = [c[1] for c in cells if c[1] is not None]
        ys = [c[2] for c in cells if c[2] is not None]
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / units if xs else 0.0
        driver_inst = entry["driver"].rsplit("/", 1)[0]
        other_master = other.get(driver_inst, ("-",))[0] if other else None
        total = sum(routed[net]["layers"].values()) / units
        guide = guides.get(net)
        print(f"net {net}")
        print(f"  worst {entry['worst']} {entry['slew']:.1f} ps, {entry['pins']} pins over")
        print(f"  driver {entry['driver']} {entry['master']}"
              + (f" ({args.other_name}: {other_master})" if other_master is not None else ""))
        print(f"  fanout {entry['fanout']}, load {entry['load']:.2f} fF, cells' half perimeter {hpwl:.1f}")
        print(f"  routed {total:.1f}: {layer_text(routed[net]['layers'], units)}")
        if args.guide:
            if guide is None:
                print("  global route: no guide")
            else:
                print(f"  global route {sum(guide.values()) / units:.1f}: {layer_text(guide, units)}")


if __name__ == "__main__":
    sys.exit(main())
