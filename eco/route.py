# ECO route: the touched nets alone, around every other wire as it stands
#
# The detailed router passes over the whole block in each pass, and on a
# routed block it also rips up kept wires near its workers' edges, which
# stopped earlier ECO routes of this block with DRT-1231 on untouched nets.
# So the routing runs in a scratch database read from the edit's DEF, in
# which every kept net is special, its wires turned into special wires that
# the router treats as fixed. The new wires are then copied, opcode for
# opcode, into the edit's own database, whose other wires stay untouched.
# The router does not hold a new wire to the corner spacing of a special
# wire, so eco/check.tcl looks for such faults on the spliced block.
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


# scratch database from the technology, the cells of every flavour, the
# macros and the edit's DEF
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/config.tcl")
for lef in design.evalTclString("lef_files $lef_flavours").split():
    tech.readLef(lef)
design.readDef(f"{build}/{source}/{design_name}.def")
block = design.getBlock()
with open(f"{build}/{source}/touched_nets.txt") as stream:
    touched = {line.strip() for line in stream if line.strip()}
for name in touched:
    if block.findNet(name) is None:
        sys.exit(f"route: touched net {name} is not in the DEF")

# Kept wires on M1 to M3 within a margin of a new or moved cell go too, as
# a full route would take them up: held fixed, they left the new pins
# without room (eight violations that the router could not clear).
with open(f"{build}/{source}/eco_cells.txt") as stream:
    eco_cells = [line.strip() for line in stream if line.strip()]
margin = 2 * block.getDbUnitsPerMicron() // 10
areas = []
for name in eco_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"route: ECO cell {name} is not in the DEF")
    box = inst.getBBox()
    areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
low_layers = {"M1", "M2", "M3", "V1", "V2"}


def near_eco_cell(shape):
    if shape.isVia():
        x, y = shape.getViaXY()
        via = shape.getTechVia() or shape.getVia()
        if via.getBottomLayer().getName() not in low_layers:
            return False
        x1, y1, x2, y2 = x, y, x, y
    else:
        if shape.getTechLayer().getName() not in low_layers:
            return False
        x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    return any(x1 <= a2 and x2 >= a1 and y1 <= b2 and y2 >= b1 for a1, b1, a2, b2 in areas)


released = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    found = False
    while not found and paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if near_eco_cell(shape.shape):
                found = True
                break
    if found:
        released.add(net.getName())
        odb.dbWire_destroy(wire)
touched |= released
say(f"{len(released)} kept nets beside the {len(eco_cells)} new and moved cells routed again")

# every kept signal net becomes special, with its wire as special boxes
held = 0
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x, y = box.getViaXY()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                boxes += 1
        for layer, x1, y1, x2, y2 in patch_boxes(wire):
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
            boxes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
say(f"{held} nets held as special wires ({boxes} boxes), {len(touched)} to route")

# global and detailed route of the touched nets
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
drc_file = f"{build}/{stage}/drc.rpt"
design.evalTclString(f"detailed_route -output_drc {drc_file} -drc_report_iter_step 5 -verbose 1")
with open(drc_file) as stream:
    violations = stream.read().count("violation type")
say(f"detailed route done, {violations} violations")
if violations:
    sys.exit(f"route: {violations} violations left in {drc_file}")

# the routed wires go into the edit's database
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
for name in sorted(touched):
    wire = block.findNet(name).getWire()
    if wire is None:
        sys.exit(f"route: touched net {name} has no wire after routing")
    target = main_block.findNet(name)
    if target.getWire() is not None:
        if name not in released:
            sys.exit(f"route: touched net {name} kept a wire in the edit's database")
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
with open(f"{build}/{stage}/routed_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(touched)))
say(f"{copied} wires copied into the edit's database")
