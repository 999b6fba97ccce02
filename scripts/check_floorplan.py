"""Floorplan and scan targets: openroad -python scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb]"""

import os
import re
import sys
import traceback

import odb

TOLERANCE_UTILIZATION = 0.02
TOLERANCE_ASPECT = 0.05
TOLERANCE_CHANNEL = 2.0
TOLERANCE_CHAIN = 0.05


def flow_settings(path="flow/config.tcl"):
    """The top-level 'set NAME VALUE' commands of the flow's settings, braces kept inside."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            settings[match.group(1)] = text[start:].split("\n", 1)[0].strip()
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:28s} {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macro_area(block):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
               for i in block.getInsts() if i.getMaster().isBlock())


def check_outline(report, settings, placed, floorplan):
    core = placed.getCoreArea()
    width, height = microns(placed, core.dx()), microns(placed, core.dy())
    die = placed.getDieArea()
    die_width, die_height = microns(placed, die.dx()), microns(placed, die.dy())
    # the outline fixed at RTL freeze, to the database unit
    fixed_core = (float(settings["core_width"]), float(settings["core_height"]))
    margin = float(settings["core_margin"])
    fixed_die = (fixed_core[0] + 2 * margin, fixed_core[1] + 2 * margin)
    report.item("core outline", abs(width - fixed_core[0]) < 0.001 and abs(height - fixed_core[1]) < 0.001,
                f"{width:.3f} x {height:.3f} um (fixed at {fixed_core[0]:.3f} x {fixed_core[1]:.3f})")
    report.item("die outline", abs(die_width - fixed_die[0]) < 0.001 and abs(die_height - fixed_die[1]) < 0.001,
                f"{die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2 "
                f"(fixed at {fixed_die[0]:.3f} x {fixed_die[1]:.3f})")
    aspect = width / height
    target = float(settings["core_aspect"])
    report.item("aspect", abs(aspect - target) <= TOLERANCE_ASPECT,
                f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {target})")

    cells = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        cells += microns(floorplan, master.getWidth()) * microns(floorplan, master.getHeight())
    utilization = (cells + macro_area(floorplan)) / (width * height)
    target = float(settings["core_utilization"])
    report.item("utilization at floorplan", abs(utilization - target) <= TOLERANCE_UTILIZATION,
                f"{100 * utilization:.1f}% (target {100 * target:.0f}%)")

    placed_cells = sum(microns(placed, i.getMaster().getWidth()) * microns(placed, i.getMaster().getHeight())
                       for i in placed.getInsts() if not i.getMaster().isBlock())
    print(f"      placed utilization         {100 * (placed_cells + macro_area(placed)) / (width * height):.1f}%"
          " (cells, taps and macros)")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bank_index(inst):
    return int(re.findall(r"\d+", inst.getName())[-1])


def pin_edge(inst):
    """The edge that a macro's pins face: they lie on its west edge in R0."""
    return "east" if inst.getOrient() in ("MY", "R180") else "west"


def check_macros(report, settings, block):
    die, core = block.getDieArea(), block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    halo = float(settings["macro_halo"])
    groups = {"tag": [], "bank": [], "shader": []}
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        report.item(f"macro {name}", inside and on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                    f"{inst.getMaster().getName()} {inst.getOrient()} at "
                    f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}), pins {pin_edge(inst)}")
        if "tag_buffer" in name:
            groups["tag"].append(inst)
        elif "param_cache" in name:
            groups["bank"].append(inst)
        elif "shader_buffer" in name:
            groups["shader"].append(inst)
    for key, count in (("tag", 2), ("bank", 4), ("shader", 2)):
        report.item(f"macro count {key}", len(groups[key]) == count, f"{len(groups[key])} of {count}")
    report.item("macro names", len(macros) == 8, f"{len(macros)} macros in all")

    for first, second in ((a, b) for n, a in enumerate(macros) for b in macros[n + 1:]):
        if overlap(rect(first.getBBox()), rect(second.getBBox())):
            report.item("macro overlap", False, f"{first.getName()} and {second.getName()}")

    core_left, core_right = microns(block, core.xMin()), microns(block, core.xMax())
    core_bottom, core_top = microns(block, core.yMin()), microns(block, core.yMax())
    reach = float(settings["port_strip"]) + halo
    middle = (core_bottom + core_top) / 2
    box = lambda inst: [microns(block, v) for v in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                                     inst.getBBox().xMax(), inst.getBBox().yMax())]
    channel = float(settings["pair_channel"])

    tags = sorted(groups["tag"], key=bank_index)
    if len(tags) == 2:
        boxes = [box(i) for i in tags]
        west = all(b[0] - core_left <= reach for b in boxes)
        gap = float(settings["tag_buffer_gap"])
        stacked = (abs(boxes[0][1] - boxes[1][3] - gap) <= 0.1
                   and abs((boxes[0][1] + boxes[1][3]) / 2 - middle) <= 2.0)
        facing = all(pin_edge(i) == "east" for i in tags)
        report.item("tag buffers", west and stacked and facing,
                    f"west edge {west}, stacked at mid-height with a {boxes[0][1] - boxes[1][3]:.2f} um "
                    f"channel {stacked}, pins east {facing}")

    banks = sorted(groups["bank"], key=bank_index)
    if len(banks) == 4:
        boxes = [box(i) for i in banks]
        north = all(core_top - b[3] <= reach for b in boxes)
        west_of_centre = (boxes[0][0] + boxes[3][2]) / 2 < (core_left + core_right) / 2
        facing = [pin_edge(i) for i in banks] == ["east", "west", "east", "west"]
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        channels = all(abs(g - channel) <= TOLERANCE_CHANNEL for g in gaps)
        report.item("plane banks", north and west_of_centre and facing and channels,
                    f"north edge {north}, west of centre {west_of_centre}, mirrored pairs {facing}, "
                    f"channels {gaps[0]:.2f} and {gaps[1]:.2f} um")

    shaders = sorted(groups["shader"], key=bank_index)
    if len(shaders) == 2:
        boxes = [box(i) for i in shaders]
        east = core_right - boxes[1][2] <= reach
        facing = [pin_edge(i) for i in shaders] == ["east", "west"]
        gap = boxes[1][0] - boxes[0][2]
        report.item("shader buffers", east and facing and abs(gap - channel) <= TOLERANCE_CHANNEL,
                    f"east edge {east}, mirrored pair {facing}, channel {gap:.2f} um")


def check_keepouts(report, settings, block):
    halo = round(float(settings["macro_halo"]) * block.getDbUnitsPerMicron())
    blockages = [b.getBBox() for b in block.getBlockages()]
    rows = [rect(r.getBBox()) for r in block.getRows()]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        edge_x = box.xMax() if pin_edge(inst) == "east" else box.xMin()
        in_front = any(b.yMin() <= box.yMin() and b.yMax() >= box.yMax()
                       and (b.xMin() == edge_x if pin_edge(inst) == "east" else b.xMax() == edge_x)
                       for b in blockages)
        grown = (box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1)
        clear = not any(overlap(grown, r) for r in rows)
        report.item(f"keep-out {inst.getName()}", in_front and clear,
                    f"hold buffer keep-out in front of pins {in_front}, no rows within the halo {clear}")


def check_pins(report, settings, block):
    die = block.getDieArea()
    layers = {}
    for side, pair in re.findall(r"(\w+)\s+\{(\w+ \w+)\}", settings["pin_layers"]):
        layers[side] = pair.split()
    planned = [("tag_*", "west"), ("status_*", "west"), ("l2_*", "north"), ("sh_*", "east"),
               ("clk", "south"), ("rst_n", "south"), ("scan_*", "south")]
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next(s for pattern, s in planned if re.fullmatch(pattern.replace("*", ".*"), name))
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} unplaced")
            continue
        for shape in shapes:
            layer = shape.getTechLayer().getName()
            actual = {shape.xMin() <= die.xMin(): "west", shape.xMax() >= die.xMax(): "east",
                      shape.yMax() >= die.yMax(): "north", shape.yMin() <= die.yMin(): "south"}.get(True)
            if actual != side or layer not in layers[side]:
                wrong.append(f"{name} on {actual} {layer}")
        counts[side] = counts.get(side, 0) + 1
    report.item("pins by edge and layer", not wrong,
                ", ".join(f"{s} {n}" for s, n in sorted(counts.items())) if not wrong else "; ".join(wrong[:8]))

    clock = block.findBTerm("clk")
    box = clock.getBPins()[0].getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    middle = (die.xMin() + die.xMax()) / 2
    report.item("clock pin", abs(centre - middle) <= 0.05 * die.dx(),
                f"{microns(block, centre - middle):+.2f} um from the middle of the south edge")


def successors(net):
    """Scan inputs and scan outputs behind a net, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                found.append(inst)
            elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def follow(net, visited):
    """The scan flops along a chain from its input net, and where it ends."""
    flops = []
    while True:
        found = successors(net)
        if len(found) != 1:
            return flops, "open" if not found else f"fork into {len(found)}"
        if isinstance(found[0], str):
            return flops, found[0]
        inst = found[0]
        if inst.getName() in visited:
            return flops, "loop"
        visited.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            return flops, "open"


def check_scan(report, settings, block):
    chains = int(settings["scan_chains"])
    visited = set()
    lengths = []
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        flops, end = follow(net, visited) if net else ([], "no input")
        lengths.append(len(flops))
        report.item(f"scan chain {index}", end == f"scan_out[{index}]" and flops,
                    f"{len(flops)} flops, ends at {end}")
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith("ICG")]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDFH")]
    loose = [i.getName() for i in flops if i.getName() not in visited and i.getMaster().getName().startswith("SDFH")]
    report.item("scan flops", not plain and not loose,
                f"{len(flops)} flops, {len(plain)} without scan, {len(loose)} outside the chains")
    if lengths and min(lengths):
        mean = sum(lengths) / len(lengths)
        spread = max(abs(n - mean) for n in lengths) / mean
        report.item("chain balance", spread <= TOLERANCE_CHAIN,
                    f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% from the mean")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    return layers


def check_layers(report, settings, block):
    power = settings["power_layers"].split()
    number = lambda name: int(name[1:])
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind].split("-")
        report.item(kind.replace("_", " "), number(low) >= 1 and number(high) <= 7,
                    f"{settings[kind]} (M1 to M7 allowed)")
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    used.add(box.getTechLayer().getName())
    report.item("power layers", power == ["M8", "M9"] and {"M8", "M9"} <= used,
                f"grid on {', '.join(sorted(used, key=number))}")
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and wire_layers(wire) & {"M8", "M9"}:
            high.append(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                if any(box.getTechLayer().getName() in ("M8", "M9") for box in pin.getBoxes()):
                    high.append(bterm.getName())
    report.item("no signal on M8/M9", not high, ", ".join(high[:8]) or "none")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
    placed_path = sys.argv[1]
    floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(placed_path))), "floorplan", os.path.basename(placed_path))
    settings = flow_settings()
    report = Report()
    placed = load(placed_path)
    floorplan = load(floorplan_path)
    check_outline(report, settings, placed, floorplan)
    check_macros(report, settings, placed)
    check_keepouts(report, settings, placed)
    check_pins(report, settings, placed)
    check_scan(report, settings, placed)
    check_layers(report, settings, placed)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception:
    # a check that cannot run fails
    traceback.print_exc()
    sys.exit(2)
