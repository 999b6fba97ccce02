# ECO route: the touched nets, routed in a scratch copy of the block
#
# The copy is read from the block's database, so that the kept wires keep the
# access points that they were routed to (read from its DEF, most kept nets
# near the new ones were taken up and routed again). Kept nets within reach
# of the new wires are regular nets with their wires, since the router holds
# a new wire to every rule only against those: beside special wires it left
# 63 corner spacing faults on route-15's block. The other kept nets are
# special, which keeps the router's passes over the rest of the die short.
# The new wires, and any kept wire that the router changed, are then copied
# opcode for opcode into the block's own database.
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


# scratch copy of the block, and the block's own database, whose kept wires
# go back into the scratch copy and which takes the routed wires
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
design.readDb(f"{build}/{source}/{design_name}.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
main_db = odb.dbDatabase.create()
odb.read_db(main_db, f"{build}/{source}/{design_name}.odb")
main_block = main_db.getChip().getBlock()
main_tech = main_db.getTech()

with open(f"{build}/{source}/touched_nets.txt") as stream:
    touched = {line.strip() for line in stream if line.strip()}
# A pin that stopped an earlier try with DRT-1231 (no access point) gives
# its net to this one, as the wire that ends on it is taken up as well.
pins_file = os.environ.get("ECO_ACCESS_PINS", "")
if pins_file and os.path.exists(pins_file):
    with open(pins_file) as stream:
        for line in stream:
            if not line.strip():
                continue
            iterm = block.findITerm(line.strip())
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"route: access pin {line.strip()} is not a connected pin of the block")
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


def shape_layer(shape):
    if shape[0] == "via":
        return shape[1].getBottomLayer().getName()
    return shape[1].getName()


def wire_code(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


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


# copy of a wire, opcode for opcode, onto a net of another database
def copy_wire(wire, target, target_block, target_tech):
    name = target.getName()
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
            layer = target_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = target_block.findNonDefaultRule(decoder.getRule().getName())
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
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = decoder.getVia()
            copy = target_block.findVia(via.getName())
            if copy is None:
                copy = odb.dbVia_create(target_block, via.getName())
                for box in via.getBoxes():
                    layer = target_tech.findLayer(box.getTechLayer().getName())
                    odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            junctions[decoder.getJunctionId()] = encoder.addVia(copy)
        elif opcode == Decoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            sys.exit(f"route: net {name} has a rule opcode outside a path")
        else:
            sys.exit(f"route: net {name} has the unknown wire opcode {opcode}")
    encoder.end()
    if target.getWire().getLength() != wire.getLength():
        sys.exit(f"route: net {name} copied with {target.getWire().getLength()} of "
                 f"{wire.getLength()} dbu of wire")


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
near_cells = BoxIndex(areas)
low_layers = {"M1", "M2", "M3"}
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

# Every kept net becomes special first, its wire special boxes, so that the
# global route routes the nets to route alone and its guides show where
# their wires will run. The global-route stage's guides go, as a special
# net's guides stop the router (DRT-0218); those of the kept nets are saved.
kept_guides = {}
boxes = 0
for name, shapes in kept.items():
    net = block.findNet(name)
    kept_guides[name] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                          guide.isJumper(), guide.isConnectedToTerm())
                         for guide in net.getGuides()]
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(special, *shape[1:], "NONE")
        boxes += 1
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
for net in block.getNets():
    net.clearGuides()
say(f"{len(kept)} kept nets held as special wires ({boxes} boxes), {len(touched)} to route")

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
say("global route done")

# Reach of the nets to route: their guides, grown by ECO_REACH_UM (1.5 um),
# more than the router strays from a guide and than any rule's reach. Each
# kept net with a wire there gets it back as a regular net, with its guides,
# since the router holds a new wire to every rule only against those.
reach = round(float(os.environ.get("ECO_REACH_UM", "1.5")) * units)
windows = []
for name in sorted(touched):
    guides = list(block.findNet(name).getGuides())
    if not guides:
        sys.exit(f"route: net {name} has no guides")
    for guide in guides:
        box = guide.getBox()
        windows.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
regular = {}


def restore_within(windows):
    reachable = BoxIndex(windows)
    for name, shapes in kept.items():
        if name in regular or name in touched:
            continue
        if not any(reachable.overlaps(shape_extent(shape)) for shape in shapes):
            continue
        net = block.findNet(name)
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        copy_wire(main_block.findNet(name).getWire(), net, block, block.getDataBase().getTech())
        for layer, via_layer, box, congested, jumper, connected in kept_guides[name]:
            guide = odb.dbGuide_create(net, layer, via_layer,
                                       odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(connected)
        regular[name] = wire_code(net.getWire())


restore_within(windows)
say(f"{len(regular)} kept nets within reach are regular again, {len(kept) - len(regular)} stay special")

# A regular kept wire that ends on a pin out of reach of its access points
# stops the router with DRT-1231 once a worker's box cuts it off from them
# (flow/access_check.tcl), so such a net is routed again along its guides.
# The kept nets within reach of those guides stay special: made regular,
# they took 20,000 more kept nets into the route, and a net made special
# again crashed the router as it wrote the access points back.
design.evalTclString("source flow/access_check.tcl")
access_file = f"{build}/{stage}/access_nets.txt"
design.evalTclString(f"set access_nets [wire_access_nets]; set fh [open {access_file} w]; "
                     "foreach name $access_nets {puts $fh $name}; close $fh")
with open(access_file) as stream:
    access_nets = [line.strip() for line in stream if line.strip()]
for name in access_nets:
    net = block.findNet(name)
    if net is None or name not in regular:
        sys.exit(f"route: access check named {name}, which is not a regular kept net")
    odb.dbWire_destroy(net.getWire())
    del regular[name]
    touched.add(name)
    rerouted.add(name)
unguided = sum(1 for name in regular if not kept_guides[name])
say(f"{len(touched)} nets to route, {len(access_nets)} of them for pin access, among "
    f"{len(regular)} regular kept nets ({unguided} without guides); "
    f"{len(kept) - len(regular) - len(access_nets)} kept nets special")

# The Vt swaps and the edit left some cells without pin access in the
# database beside cells that keep the detailed route's, and with that mix
# the router crashed as it wrote access points back (dbITerm::setAccessPoint,
# after a full route). So every cell's pin access goes, and the router
# computes it afresh.
masters = {}
for inst in block.getInsts():
    masters[inst.getMaster().getName()] = inst.getMaster()
    inst.setPinAccessIdx(-1)
for master in masters.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in range(16):
                mpin.clearPinAccess(index)
stale = list(block.getAccessPoints())
for point in stale:
    odb.dbAccessPoint_destroy(point)
say(f"pin access of {len(masters)} masters cleared, {len(stale)} block access points removed")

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

# new wires near the edge of reach, where a special wire may lie beside them
inner = [(x1 + reach // 2, y1 + reach // 2, x2 - reach // 2, y2 - reach // 2) for x1, y1, x2, y2 in windows]
inside = BoxIndex(inner)
outside = 0
for name in touched | changed:
    for shape in wire_shapes(block.findNet(name).getWire()):
        x1, y1, x2, y2 = shape_extent(shape)
        if not any(x1 >= a1 and x2 <= a2 and y1 >= b1 and y2 <= b2
                   for key in inside.keys((x1, y1, x2, y2)) for a1, b1, a2, b2 in inside.buckets.get(key, ())):
            outside += 1
say(f"{outside} shapes of routed wires lie within {reach / units / 2:.2f} um of the edge of reach")

# the routed wires go into the block's own database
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
    copy_wire(wire, target, main_block, main_tech)
    copied += 1
odb.write_db(main_db, f"{build}/{stage}/{design_name}.odb")
odb.write_def(main_block, f"{build}/{stage}/{design_name}.def")
with open(f"{build}/{stage}/routed_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(touched | changed)))
say(f"{copied} wires copied into the block's database")
