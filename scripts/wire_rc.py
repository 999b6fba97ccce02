"""Resistance and capacitance per micron of routed nets, from a routed
database and its extracted SPEF, for clock and signal nets apart.

openroad -no_init -python scripts/wire_rc.py DB SPEF
"""
import collections
import gzip
import sys

import odb


def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    section = None
    current = None
    with opener(path, "rt") as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(maxsplit=1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = names.get(key, key)
                nets[current] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3])
    if not nets:
        raise SystemExit(f"wire_rc: no nets in {path}")
    return nets


def wire_lengths(net, units):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            lengths["vias"] += 1
            via = decoder.getVia() if kind == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName() if decoder.getLayer() is None else decoder.getLayer().getName()
    return lengths


def main():
    db_path, spef_path = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    spef = read_spef(spef_path)

    totals = {kind: collections.Counter() for kind in ("clock", "signal")}
    missing = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = wire_lengths(net, units)
        wire = sum(value for layer, value in lengths.items() if layer != "vias")
        if wire <= 0.0:
            continue
        name = net.getName().replace("\\", "")
        if name not in spef:
            missing += 1
            continue
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        cap, res = spef[name]
        total = totals[kind]
        total["nets"] += 1
        total["length"] += wire
        total["cap"] += cap
        total["res"] += res
        total["vias"] += lengths["vias"]
        for layer, value in lengths.items():
            if layer != "vias":
                total["layer:" + layer] += value
    if missing:
        raise SystemExit(f"wire_rc: {missing} nets of the database are not in the SPEF")

    for kind, total in totals.items():
        if not total["nets"]:
            raise SystemExit(f"wire_rc: no routed {kind} nets")
        length = total["length"]
        print(f"{kind}: {total['nets']} nets, {length:.0f} um, "
              f"{total['res'] / length:.2f} ohm/um, {total['cap'] / length:.4f} fF/um, "
              f"{total['vias'] / length:.3f} vias/um")
        shares = sorted((key[6:], value / length) for key, value in total.items() if key.startswith("layer:"))
        print("  layers: " + ", ".join(f"{layer} {share:.1%}" for layer, share in shares))
    print(f"nets not in the SPEF: {missing}")


main()
