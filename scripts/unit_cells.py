#!/usr/bin/env python3
"""Cells and cell area by unit of a netlist, with logic charged to the registers it feeds."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
from power import unit_shares

UNIT_NAMES = {
    "u_tag_in": "tag input",
    "u_tag_walker": "tag walker",
    "u_param_cache": "parameter cache",
    "u_anchor": "anchor",
    "u_writer": "writer",
    "u_read_port": "read port",
}


def unit_label(unit):
    if unit.startswith("g_lane"):
        return "lane " + unit.split("[")[1].split("]")[0].strip("\\")
    if unit.startswith("g_tag_buffer") or unit.startswith("g_shader_buffer"):
        return unit.split(".")[0].replace("\\", "")
    return UNIT_NAMES.get(unit.split(".")[0], unit)


def lef_areas():
    """Area of every cell master in the LEF files."""
    areas = {}
    for path in nl.lef_files():
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) of the block")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.netlist):
        sys.exit(f"unit_cells: {arguments.netlist} does not exist")

    cells = nl.read_liberty_cells()
    design = nl.load(arguments.netlist)
    areas = lef_areas()
    kinds, shares = unit_shares(design, cells, "clk", 1)
    count = collections.Counter()
    area = collections.Counter()
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        if design.instances[name][0] not in areas:
            sys.exit(f"unit_cells: no LEF size for {design.instances[name][0]} of {name}")
        for unit, part in shares[name].items():
            label = "clock root" if kind == "root" else unit_label(unit)
            count[label] += part
            area[label] += part * areas.get(design.instances[name][0], 0.0)
    total_count = sum(count.values())
    total_area = sum(area.values())
    if total_count == 0 or total_area == 0:
        sys.exit("unit_cells: no cells found")
    print(f"{'unit':24s} {'cells':>9s} {'share':>7s} {'area um2':>10s}")
    for label, value in sorted(count.items(), key=lambda item: -item[1]):
        print(f"{label:24s} {value:9.0f} {100 * value / total_count:6.1f}% {area[label]:10.1f}")
    print(f"{'all':24s} {total_count:9.0f} {100.0:6.1f}% {total_area:10.1f}")


if __name__ == "__main__":
    main()
