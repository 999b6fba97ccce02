# ECO route: the touched nets, routed in a scratch copy of the block
#
# The copy is read from the block's database, so that the kept wires keep the
# access points that they were routed to (read from its DEF, most kept nets
# near the new ones were taken up and routed again). Kept nets within reach
# of the nets to route stay regular with their wires, since the router holds
# a new wire to every rule only against those: beside special wires it left
# 63 corner spacing faults on route-15's block. The other kept nets become
# special, which keeps the passes over the rest of the die short. The new
# wires, and any kept wire that the router changed, are then copied opcode
# for opcode into the block's own database.
import os
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ.get("BUILD", "build/vit")
source = os.environ["ECO_FROM"]
stage = os.environ["ECO_STAGE"]
threads = int(os.environ.get("ECO_THREADS", "14"))
design_name = "vit"
os.makedirs(f"{build}/{stage}", exist_ok=True)
started = time.time()


def say(text):
    print(f"route: {text} ({time.time() - started:.0f} s)", flush=True)


Decoder = odb.dbWireDecoder
RECT_OPCODE = 14
COLOR_OPCODE = 16
OPCODE_MASK = 0x1F


# The decoder gives a patch's offsets only through reference arguments,
# which the Python binding lacks, so they are read from the wire's own
# opcode and data arrays, in the order in which the decoder meets them.
def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index) & OPCODE_MASK
        if opcode == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
        elif opcode == COLOR_OPCODE and wire.getData(index) != 0:
            sys.exit(f"route: net {wire.getNet().getName()} has coloured wires")
    return rects


# patches of a wire as boxes: each is placed from the last point
def patch_boxes(wire):
    rects = wire_rects(wire)
    boxes = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == Decoder.POINT:
            point = decoder.getPoint()
        elif opcode == Decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == Decoder.RECT:
            x1, y1, x2, y2 = rects.pop(0)
            boxes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if rects:
        sys.exit(f"route: net {wire.getNet().getName()} has patches that the decoder did not meet")
    return boxes


# scratch copy of the block
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.readDb(f"{build}/{source}/{design_name}.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
with open(f"{build}/{source}/touched_nets.txt") as stream:
    touched = {line.strip() for line in stream if line.strip()}
# A pin that stopped an earlier try with DRT-1231 (no access point) gives
# its net to this one, as the wire that ends on it is taken up as well.
pins_file = os.environ.get("ECO_ACCESS_PINS", "")
if pins_file and os.path.exists(pins_file):
    with open(pins_file) as stream:
        for line in stream:
            pin = line.strip().replace("\\", "")
            if not pin:
                continue
            inst_name, term_name = pin.rsplit("/", 1)
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(term_name) if inst is not None else None
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"route: access pin {pin} is not a connected pin of the block")
            touched.add(iterm.getNet().getName())

# An access pin's net still has its wire.
rerouted = set()
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route: touched net {name} is not in the block")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        sys.exit(f"route: touched net {name} is a supply or special net")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        rerouted.add(name)


# a wire's shapes as plain tuples, since a path shape does not outlive its
# iterator
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, x1, y1, x2, y2 in patch_boxes(wire):
        shapes.append(("box", layer, x1, y1, x2, y2))
    return shapes


def shape_extent(shape):
    if shape[0] == "via":
        return shape[2], shape[3], shape[2], shape[3]
    return shape[2:]


def wire_code(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# Kept wires on M1 to M3 within a margin of a new or moved cell go too, as
# a full route would take them up: held, they left the new pins without
# room (eight violations that the router could not clear, run route-15).
with open(f"{build}/{source}/eco_cells.txt") as stream:
    eco_cells = [line.strip() for line in stream if line.strip()]
margin = 2 * units // 10
areas = []
for name in eco_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"route: ECO cell {name} is not in the block")
    box = inst.getBBox()
    areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
low_layers = {"M1", "M2", "M3"}


# boxes in buckets of a 4 um grid, for the overlap tests of two million shapes
class BoxIndex:
    def __init__(self, boxes):
        self.step = 4 * units
        self.buckets = {}
        for box in boxes:
            for key in self.keys(box):
                self.buckets.setdefault(key, []).append(box)

    def keys(self, extent):
        x1, y1, x2, y2 = extent
        return [(i, j) for i in range(x1 // self.step, x2 // self.step + 1)
                for j in range(y1 // self.step, y2 // self.step + 1)]

    def overlaps(self, extent):
        x1, y1, x2, y2 = extent
        for key in self.keys(extent):
            for a1, b1, a2, b2 in self.buckets.get(key, ()):
                if x1 <= a2 and x2 >= a1 and y1 <= b2 and y2 >= b1:
                    return True
        return False


def shape_layer(shape):
    if shape[0] == "via":
        return shape[1].getBottomLayer().getName()
    return shape[1].getName()


near_cells = BoxIndex(areas)
kept = {}
released = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    if any(shape_layer(shape) in low_layers and near_cells.overlaps(shape_extent(shape))
           for shape in shapes):
        released.add(net.getName())
        odb.dbWire_destroy(wire)
        continue
    kept[net.getName()] = shapes
touched |= released
say(f"{len(touched)} nets to route: {len(rerouted)} from pins without access, "
    f"{len(released)} kept nets beside the {len(eco_cells)} new and moved cells")

# Reach of the nets to route: each one's pins, grown by ECO_REACH_UM (2 um),
# which is far more than the router strays from a net's pins here and than
# any rule's reach
reach = round(float(os.environ.get("ECO_REACH_UM", "2")) * units)
windows = []
for name in sorted(touched):
    net = block.findNet(name)
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        sys.exit(f"route: net {name} has no pins")
    windows.append((min(box.xMin() for box in boxes) - reach, min(box.yMin() for box in boxes) - reach,
                    max(box.xMax() for box in boxes) + reach, max(box.yMax() for box in boxes) + reach))

# every kept net out of reach becomes special, with its wire as special boxes
reachable = BoxIndex(windows)
held = 0
boxes = 0
regular = {}
for name, shapes in kept.items():
    net = block.findNet(name)
    wire = net.getWire()
    if any(reachable.overlaps(shape_extent(shape)) for shape in shapes):
        regular[name] = wire_code(wire)
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(special, *shape[1:], "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
say(f"{len(regular)} kept nets within reach stay regular, {held} held as special wires "
    f"({boxes} boxes), {len(touched)} to route")

# Guides. A kept regular net keeps those of the global-route stage, which
# cover its wire: given new ones, it was taken up and routed again wherever
# its wire left them. A special net's guides stop the router (DRT-0218).
kept_guides = {}
for net in block.getNets():
    if net.getName() in regular:
        kept_guides[net.getName()] = [
            (guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
             guide.isJumper(), guide.isConnectedToTerm())
            for guide in net.getGuides()]
    net.clearGuides()
unguided = sum(1 for guides in kept_guides.values() if not guides)
say(f"{unguided} kept regular nets without guides")

# global and detailed route
# Global route as in the global-route stage: layers by resistance, and
# capacity kept back on the lower layers. The clock nets stay on M6 and M7,
# where the tree's long wires lie: routed from M3 up, the moved BUFx8's net
# carried 70 ps of wire delay where it had 15.
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("read_libraries TT")
design.evalTclString("source $platform/setRC.tcl")
design.evalTclString("set_upper_layer_rc")
design.evalTclString("set_routing_layers -signal $signal_layers -clock M6-M7")
for layer, adjustment in (("M2", 0.60), ("M3", 0.50), ("M4", 0.20), ("M5", 0.20), ("M6", 0.15), ("M7", 0.15)):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
design.evalTclString("global_route -verbose -resistance_aware")
for name, guides in kept_guides.items():
    net = block.findNet(name)
    net.clearGuides()
    for layer, via_layer, box, congested, jumper, connected in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                   congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
say("global route done")
drc_file = f"{build}/{stage}/drc.rpt"
design.evalTclString(f"detailed_route -output_drc {drc_file} -drc_report_iter_step 5 -verbose 1")
with open(drc_file) as stream:
    violations = stream.read().count("violation type")
say(f"detailed route done, {violations} violations")

# kept nets whose wires the router changed go back with the new ones
changed = {name for name, code in regular.items()
           if block.findNet(name).getWire() is None or wire_code(block.findNet(name).getWire()) != code}
for name in sorted(changed):
    if block.findNet(name).getWire() is None:
        sys.exit(f"route: the router left kept net {name} without a wire")
say(f"{len(changed)} kept nets changed by the router")

# new wires near a special one, where the router holds fewer rules
inner = [(x1 + reach // 2, y1 + reach // 2, x2 - reach // 2, y2 - reach // 2) for x1, y1, x2, y2 in windows]
outside = 0
for name in touched:
    for shape in wire_shapes(block.findNet(name).getWire()):
        x1, y1, x2, y2 = shape_extent(shape)
        if not any(x1 >= a1 and x2 <= a2 and y1 >= b1 and y2 <= b2 for a1, b1, a2, b2 in inner):
            outside += 1
say(f"{outside} shapes of new wires lie within {reach / units / 2:.1f} um of the edge of reach")

# the routed wires go into the block's own database
main_db = odb.dbDatabase.create()
odb.read_db(main_db, f"{build}/{source}/{design_name}.odb")
main_block = main_db.getChip().getBlock()
main_tech = main_db.getTech()


def main_via(via):
    copy = main_block.findVia(via.getName())
    if copy is None:
        copy = odb.dbVia_create(main_block, via.getName())
        for box in via.getBoxes():
            layer = main_tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def main_iterm(iterm):
    inst = main_block.findInst(iterm.getInst().getName())
    return inst.findITerm(iterm.getMTerm().getName())


copied = 0
for name in sorted(touched | changed):
    wire = block.findNet(name).getWire()
    if wire is None:
        sys.exit(f"route: touched net {name} has no wire after routing")
    target = main_block.findNet(name)
    if target.getWire() is not None:
        if name not in released and name not in rerouted and name not in changed:
            sys.exit(f"route: touched net {name} kept a wire in the block's database")
        odb.dbWire_destroy(target.getWire())
    decoder = Decoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    rects = wire_rects(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = main_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = main_block.findNonDefaultRule(decoder.getRule().getName())
            if opcode == Decoder.PATH:
                if rule is None:
                    encoder.newPath(layer, wire_type)
                else:
                    encoder.newPath(layer, wire_type, rule)
            else:
                start = junctions[decoder.getJunctionValue()]
                if opcode == Decoder.JUNCTION:
                    if rule is None:
                        encoder.newPath(start, wire_type)
                    else:
                        encoder.newPath(start, wire_type, rule)
                elif opcode == Decoder.SHORT:
                    encoder.newPathShort(start, layer, wire_type)
                else:
                    encoder.newPathVirtualWire(start, layer, wire_type)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            via = main_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(main_via(decoder.getVia()))
        elif opcode == Decoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == Decoder.ITERM:
            encoder.addITerm(main_iterm(decoder.getITerm()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(main_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            sys.exit(f"route: net {name} has a rule opcode outside a path")
        else:
            sys.exit(f"route: net {name} has the unknown wire opcode {opcode}")
    encoder.end()
    if target.getWire().getLength() != wire.getLength():
        sys.exit(f"route: net {name} copied with {target.getWire().getLength()} of "
                 f"{wire.getLength()} dbu of wire")
    copied += 1
odb.write_db(main_db, f"{build}/{stage}/{design_name}.odb")
odb.write_def(main_block, f"{build}/{stage}/{design_name}.def")
with open(f"{build}/{stage}/routed_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(touched | changed)))
say(f"{copied} wires copied into the block's database")
