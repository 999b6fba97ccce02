#!/usr/bin/env python3
"""Flat timing of the final netlist in OpenSTA, every mode at SS, TT and FF with each corner's SPEF."""

import argparse
import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# The kit's clock gate has a falling-only arc whose condition holds whenever
# the gate is held open (ENA or SE at 1). OpenSTA then drops the plain arc
# that carries the rising edge, so registers behind a gate held open by a
# constant would go unclocked and untimed. We time with copies of the
# sequential Liberty files without that condition.
HELD_OPEN = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class FlatError(Exception):
    pass


def levels(netlist, macros):
    """Modules defined in the netlist, kit cells and macros used, and any other master (a hardened block)."""
    modules = set()
    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
    with open(netlist) as stream:
        text = stream.read()
    modules.update(re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.MULTILINE))
    for match in instance.finditer(text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters[match.group(1)] += 1
    cells = sum(count for master, count in masters.items() if KIT_CELL.search(master))
    memories = {master: count for master, count in masters.items() if master in macros}
    others = {master: count for master, count in masters.items()
              if not KIT_CELL.search(master) and master not in macros and master not in modules}
    return modules, cells, memories, others


def mend_clock_gates(corner, folder):
    """Copies of the corner's sequential Liberty files whose clock gates pass both edges when held open."""
    os.makedirs(folder, exist_ok=True)
    mended = 0
    for path in sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_SEQ_*_{corner}_*.lib"))):
        with open(path) as stream:
            text, count = HELD_OPEN.subn(r"\1", stream.read())
        if count:
            with open(os.path.join(folder, os.path.basename(path)), "w") as stream:
                stream.write(text)
            mended += 1
    if not mended:
        raise FlatError(f"no clock gate arc to mend in the {corner} Liberty files under {LIBERTY}")
    return folder


def spef_of(entries, corner):
    chosen = ""
    for entry in entries:
        name, _, path = entry.rpartition("=")
        if name in ("", corner):
            chosen = path
    return chosen


def parse(text):
    found = {"groups": collections.defaultdict(dict)}
    check = re.search(r"^FLAT check begin\n(.*?)^FLAT check end$", text, re.MULTILINE | re.DOTALL)
    found["check"] = check.group(1).strip() if check else None
    for side in ("setup", "hold"):
        match = re.search(rf"^FLAT {side} (\S+) (\S+) (\d+)$", text, re.MULTILINE)
        if match:
            found[side] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    for group, side, slack in re.findall(r"^FLAT group (\S+) (max|min) (\S+)$", text, re.MULTILINE):
        found["groups"][group][side] = None if slack == "none" else float(slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final flat netlist (.v)")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE for each corner, or one FILE for all")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=None, help="SDC files (default: constraints/*.sdc)")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "vit", "flat_timing"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    arguments = parser.parse_args()

    # inputs
    with open(arguments.design) as stream:
        design = json.load(stream)
    modes = arguments.modes or sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc")))
    spefs = {corner: spef_of(arguments.spef, corner) for corner in arguments.corners}
    missing = [path for path in [arguments.netlist] + modes if not os.path.exists(path)]
    missing += [path or f"a SPEF of {corner}" for corner, path in spefs.items() if not path or not os.path.exists(path)]
    missing += [] if modes else ["constraints"]
    if missing:
        raise FlatError("missing " + ", ".join(dict.fromkeys(missing)))
    tool = shutil.which("sta") or shutil.which("openroad")
    if tool is None:
        raise FlatError("neither sta nor openroad is on the path")

    # levels
    modules, cells, memories, others = levels(arguments.netlist, design["macros"])
    if others:
        raise FlatError(f"the netlist instantiates {', '.join(sorted(others))}, which is neither a kit cell nor an "
                        "SRAM macro, so a level is missing from the flat timing")
    print(f"{design['top']} is hardened as one flat level: {cells} kit cells and {sum(memories.values())} SRAM macros "
          f"({', '.join(f'{count} {name}' for name, count in sorted(memories.items()))}), and no hardened block.")
    print(f"Its flat timing is that of the final netlist alone, read with {os.path.basename(tool)}.")
    if len(modules) > 1:
        print(f"The netlist keeps {len(modules)} modules, which are linked and timed as one.")
    print()

    # one session for each mode and corner
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    copies = {corner: mend_clock_gates(corner, os.path.join(out, "liberty")) for corner in arguments.corners}
    jobs = []
    for sdc in modes:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        for corner in arguments.corners:
            label = f"{mode}_{corner}"
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_NETLIST=os.path.abspath(arguments.netlist),
                               FLAT_TOP=design["top"], FLAT_SPEF=os.path.abspath(spefs[corner]),
                               FLAT_LIBERTY_COPIES=copies[corner],
                               FLAT_SDC=os.path.abspath(sdc), FLAT_REPORT=os.path.join(out, f"{label}.rpt"))
            command = [tool, "-no_splash", "-exit", "-threads", "1", os.path.join(SCRIPTS, "flat_timing.tcl")]
            if os.path.basename(tool) == "openroad":
                command.insert(1, "-no_init")
            jobs.append((mode, corner, label, command, environment))
    running = []
    results = {}
    while jobs or running:
        while jobs and len(running) < arguments.jobs:
            mode, corner, label, command, environment = jobs.pop(0)
            log = open(os.path.join(out, f"{label}.log"), "w")
            running.append((mode, corner, label, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                                      cwd=ROOT, env=environment)))
        mode, corner, label, log, process = running.pop(0)
        status = process.wait()
        log.close()
        text = open(os.path.join(out, f"{label}.log"), errors="replace").read()
        found = parse(text)
        if status != 0 or "setup" not in found or "hold" not in found or found["check"] is None:
            errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
            raise FlatError(f"{mode} at {corner} did not run: {'; '.join(errors[:3]) or 'no result'}, see {log.name}")
        results[(mode, corner)] = found

    # table and verdict
    failures = []
    print(f"{'mode':<7} {'corner':<7} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} {'hold WNS':>9} "
          f"{'hold TNS':>10} {'failing':>8}")
    for (mode, corner), found in results.items():
        setup, hold = found["setup"], found["hold"]
        print(f"{mode:<7} {corner:<7} {setup[0]:>10.1f} {setup[1]:>11.1f} {setup[2]:>8} {hold[0]:>9.1f} "
              f"{hold[1]:>10.1f} {hold[2]:>8}")
        if setup[0] < 0:
            failures.append(f"{mode} {corner}: setup WNS {setup[0]:.1f} ps, {setup[2]} endpoints")
        if hold[0] < 0:
            failures.append(f"{mode} {corner}: hold WNS {hold[0]:.1f} ps, {hold[2]} endpoints")
        if found["check"]:
            lines = found["check"].splitlines()
            warnings = [line.replace("Warning: ", "").rstrip(".") for line in lines if not line.startswith(" ")]
            names = [line.strip() for line in lines if line.startswith(" ")]
            failures.append(f"{mode} {corner}: {' and '.join(warnings)}"
                            + (f", such as {', '.join(names[:3])}" if names else ""))
        untimed = [f"{group} {'setup' if side == 'max' else 'hold'}" for group, sides in found["groups"].items()
                   for side, slack in sides.items() if slack is None]
        if untimed or not found["groups"]:
            failures.append(f"{mode} {corner}: no timed path in path group {', '.join(untimed) or 'of any clock'}")
    print()
    print("Times in ps. Every mode is read with its own SDC after the corner's SPEF, with propagated clocks.")
    print(f"Worst paths are in {out}/MODE_CORNER.rpt. Run time {time.time() - started:.0f} s.")
    print()
    for failure in failures:
        print(f"flat_timing: {failure}")
    print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}: {len(results)} mode and corner sessions")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FlatError, OSError, ValueError, KeyError) as error:
        print(f"flat_timing: cannot run: {error}")
        print("FLAT TIMING FAIL")
        sys.exit(2)
