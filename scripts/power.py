#!/usr/bin/env python3
"""Power at idle, partial and full load from each load's own netlist run, by corner and by unit, and the two ratios."""

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist as nl

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)

IDLE_RATIO = 0.15
PARTIAL_RATIO = 0.40
TILE_CYCLES = 2600
LEAST_ANNOTATED = 0.95
MOST_UNANNOTATED_DRIVERS = 0.001
SCOPE_DEPTH = 3

# The window of each load is set by the bench's own marks. Full load is the
# workload run, paced to the stated tile rate.
LOADS = {
    "idle": {"run": "test=idle", "marks": ("idle_begin_ns", "idle_end_ns")},
    "partial": {"run": "test=partial", "marks": ("partial_begin_ns", "partial_end_ns")},
    "full": {"run": "test=workload", "marks": ("workload_begin_ns", "workload_end_ns")},
}

# units of the hand-off tables, by the first level of an instance's name
UNIT_OF_SCOPE = {
    "u_tag_in": "tag input and walker",
    "u_tag_walker": "tag input and walker",
    "g_tag_buffer": "tag input and walker",
    "u_param_cache": "parameter cache",
    "u_anchor": "anchor",
    "u_writer": "writer and read port",
    "u_read_port": "writer and read port",
    "g_shader_buffer": "writer and read port",
}
MACRO_GROUPS = (("g_tag_buffer", "tag buffers"), ("u_param_cache", "plane banks"), ("g_shader_buffer", "shader buffers"))
COLUMNS = ("internal", "switching", "leakage")


class PowerError(Exception):
    pass


def log(message):
    print(f"power: {message}", flush=True)


def run(command, logfile, environment=None, timeout=None):
    started = time.time()
    with open(logfile, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=environment, timeout=timeout)
    return result.returncode, time.time() - started


def liberty_files(corner, flavours):
    folder = os.path.join(nl.PLATFORM, "lib", "NLDM")
    files = []
    for flavour in flavours:
        vt = nl.FLAVOURS[flavour]
        for group in ("AO", "OA", "SIMPLE"):
            files.append(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    return files


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            hasher.update(stream.read())
    return hasher.hexdigest()


def build_simulator(design, netlist_path, work, jobs):
    """Verilator model of the bench around the netlist, rebuilt only when an input changes."""
    bench = design["bench"]
    models = os.path.join(work, "cells.v")
    cell_models.write_models([netlist_path], models)
    macros = [os.path.join(ROOT, "tb", "models", f"{macro}.sv") for macro in design["macros"]]
    sources = ([os.path.join(ROOT, "rtl", "vit_pkg.sv")] + [os.path.join(ROOT, path) for path in bench["files"]]
               + [netlist_path, models] + macros)
    for path in sources:
        if not os.path.exists(path):
            raise PowerError(f"missing simulation source {path}")
    main = os.path.join(SCRIPTS, "power_main.cpp")
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "Vbench")
    stamp = os.path.join(work, "build.sha")
    key = digest(sources + [main])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        log("simulator is up to date")
        return binary
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"], "--prefix", "Vbench",
               "-Mdir", objects, "-j", str(jobs)] + sources + [main]
    log("building the simulator (several minutes for the full netlist)")
    status, seconds = run(command, os.path.join(work, "build.log"))
    if status != 0 or not os.path.exists(binary):
        raise PowerError(f"Verilator build failed, see {os.path.join(work, 'build.log')}")
    log(f"simulator built in {seconds:.0f} s")
    with open(stamp, "w") as stream:
        stream.write(key)
    return binary


def simulate(binary, plusargs, logfile):
    status, seconds = run([binary] + plusargs, logfile, timeout=3600)
    lines = open(logfile, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(verdicts) and verdicts[-1].startswith("BENCH PASS") and not any(
        line.startswith("BENCH FAIL") for line in lines)
    if status != 0 or not passed:
        raise PowerError(f"bench run {' '.join(plusargs)} did not pass on the netlist, see {logfile}")
    figures = {}
    for line in lines:
        words = line.split()
        if line.startswith("FIGURE ") and len(words) == 3:
            figures[words[1]] = float(words[2])
    return figures, seconds


def window_of(name, load, figures):
    first, last = load["marks"]
    if first not in figures or last not in figures:
        raise PowerError(f"{name}: the bench printed no FIGURE {first} and {last}")
    return figures[first], figures[last]


def tiles_in_window(case, marks):
    """Tile intervals between the two marks, which the case file sets at tile ends."""
    ends = {}
    with open(case) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] == "mark_end":
                ends[words[1]] = int(words[2])
    if marks[0] not in ends or marks[1] not in ends:
        raise PowerError(f"{case} sets no tile-end marks {marks[0]} and {marks[1]}")
    return ends[marks[1]] - ends[marks[0]]


def settle_saif(path):
    """Clears the transition count of every net that holds one value through the window.

    Verilator's SAIF writer counts a net that is 1 from the first instant as
    one transition, so a block that is held still would show activity.
    """
    count = re.compile(r"^(\s*\(\S+ \(T0 (\d+)\) \(T1 (\d+)\).*\(TC )(\d+)(\).*)$")
    settled = 0
    with open(path) as source, open(path + ".new", "w") as target:
        for line in source:
            match = count.match(line)
            if match and match.group(4) != "0" and (match.group(2) == "0" or match.group(3) == "0"):
                line = f"{match.group(1)}0{match.group(5)}\n"
                settled += 1
            target.write(line)
    os.replace(path + ".new", path)
    return settled


def read_saif_summary(path, design, cells, period_ps, depth):
    """Clock and data activity of the flops, from the SAIF of one window."""
    flops = {}
    for name, (master, pins) in design.instances.items():
        cell = cells.get(nl.split_master(master)[0])
        if cell and cell["kind"] == "flop":
            outputs = [pin for pin in cell["functions"] if pins.get(pin)]
            flops[name] = (cell["clock"], outputs)
    duration = None
    scopes = []
    clock_edges = collections.Counter()
    output_toggles = collections.Counter()
    seen = set()
    opener = gzip.open if path.endswith(".gz") else open
    net = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with opener(path, "rt") as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                scopes.append(None)
            elif text == ")":
                if scopes:
                    scopes.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif scopes and scopes[-1] is None and len(scopes) > 1 and scopes[-2] in flops:
                match = net.match(text)
                if match is None:
                    continue
                name = scopes[-2]
                clock, outputs = flops[name]
                pin = match.group(1).replace("\\", "")
                changes = int(match.group(4))
                if pin == clock:
                    clock_edges[name] = changes // 2
                    seen.add(name)
                elif pin in outputs:
                    output_toggles[name] += changes
    if not duration:
        raise PowerError(f"{path} has no duration")
    cycles = duration / period_ps
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in flops:
        unit = units[nl.hierarchy_prefix(name, depth)]
        unit[0] += 1
        unit[1] += clock_edges[name] / cycles
        unit[2] += output_toggles[name] / cycles
    total = len(flops)
    return {
        "cycles": cycles,
        "flops": total,
        "flops_in_saif": len(seen),
        "clocked": sum(clock_edges.values()) / cycles / total if total else 0.0,
        "toggles": sum(output_toggles.values()) / cycles / total if total else 0.0,
        "units": dict(units),
    }


def unit_shares(design, cells, clock_port, depth):
    """Kind of every cell and the units that its power is charged to.

    Flops and macros belong to their own unit. Logic, clock gates and tree
    buffers are charged to the units of the registers that they feed, in
    proportion, and the buffers ahead of the first clock gates form a unit of
    their own, which runs in every load.
    """
    kinds = {}
    for name, (master, _) in design.instances.items():
        base, flavour = nl.split_master(master)
        if nl.physical_only(master):
            continue
        if flavour is None:
            kinds[name] = "macro"
        elif cells.get(base, {}).get("kind") in ("flop", "gate"):
            kinds[name] = cells[base]["kind"]
        else:
            kinds[name] = "logic"

    def outputs(name):
        return [net for pin, net in design.instances[name][1].items()
                if net and design.drivers.get(net) == (name, pin)]

    # clock tree, from the port through buffers and gates
    pending = [(clock_port, "root")]
    visited = set()
    while pending:
        net, tree_kind = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for load, pin in design.loads.get(net, []):
            kind = kinds.get(load)
            master = design.instances[load][0] if load != "port" else ""
            if kind == "logic" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                kinds[load] = tree_kind
                pending += [(output, tree_kind) for output in outputs(load)]
            elif kind == "gate" and pin == cells[nl.split_master(master)[0]]["gate"].get("clock"):
                pending += [(output, "tree") for output in outputs(load)]

    shares = {}
    for name, kind in kinds.items():
        if kind in ("flop", "macro"):
            shares[name] = {nl.hierarchy_prefix(name, depth): 1.0}
        elif kind == "root":
            shares[name] = {"clock root": 1.0}
    net_shares = {}

    # An empty share is set ahead of the walk, so that a loop ends there.
    def net_share(net):
        if net not in net_shares:
            net_shares[net] = {}
            loads = [load for load, _ in design.loads.get(net, []) if load == "port" or load in kinds]
            total = collections.Counter()
            for load in loads:
                for unit, part in ({"top": 1.0} if load == "port" else share(load)).items():
                    total[unit] += part / len(loads)
            net_shares[net] = dict(total) or {"top": 1.0}
        return net_shares[net]

    def share(name):
        if name not in shares:
            shares[name] = {}
            nets = outputs(name)
            total = collections.Counter()
            for net in nets:
                for unit, part in net_share(net).items():
                    total[unit] += part / len(nets)
            shares[name] = dict(total) or {"top": 1.0}
        return shares[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    for name in kinds:
        share(name)
    return kinds, shares


def read_instance_powers(path):
    # OpenSTA escapes the brackets of instance names, which JSON does not allow.
    with open(path) as stream:
        report = json.loads(stream.read().replace("\\", ""))
    return {entry["name"]: entry for entry in report}


def unit_of(scope):
    head = scope.split(".")[0]
    lane = re.match(r"g_lane\[(\d+)\]$", head)
    if lane:
        return f"lane {lane.group(1)}"
    return UNIT_OF_SCOPE.get(re.sub(r"\[\d+\]$", "", head), "top level")


def unit_order(lanes):
    return (["tag input and walker", "parameter cache", "anchor"] + [f"lane {index}" for index in range(lanes)]
            + ["writer and read port", "top level", "clock tree"])


def macro_group(name):
    return next((label for prefix, label in MACRO_GROUPS if name.startswith(prefix)), "other macros")


def arithmetic(scope):
    return scope.startswith(("u_anchor", "g_lane["))


def power_by_unit(instances_path, clock_pins_path, kinds, shares):
    """Power in mW by unit, by scope and by macro group, each split into internal, switching and leakage.

    Flops carry their own scope. Logic is charged to the scopes of the
    registers it feeds. Tree buffers and clock gates form the clock tree, and
    the clock pins of the flops stay with their units.
    """
    scopes = collections.defaultdict(collections.Counter)
    units = collections.defaultdict(collections.Counter)
    macros = collections.defaultdict(collections.Counter)
    clock_pins = read_instance_powers(clock_pins_path)
    instances = read_instance_powers(instances_path)
    missing = [name for name, kind in kinds.items() if name not in instances]
    if missing:
        raise PowerError(f"OpenSTA reported no power for {len(missing)} cells, such as {', '.join(missing[:3])}")
    for name, entry in instances.items():
        kind = kinds.get(name)
        parts = collections.Counter({column: entry[column] * 1e3 for column in COLUMNS})
        if kind is None:
            units["taps and fill"].update(parts)
        elif kind == "macro":
            macros[macro_group(name)].update(parts)
            macros[macro_group(name)]["count"] += 1
        elif kind in ("root", "tree", "gate"):
            units["clock tree"].update(parts)
        else:
            if kind == "flop":
                parts["clock pins"] = clock_pins[name]["internal"] * 1e3
            # A cell that feeds a loop keeps less than its whole share, so
            # the parts are scaled to add up to the cell's power.
            weight = sum(shares[name].values())
            for scope, part in (shares[name].items() if weight else [("top", 1.0)]):
                for column, value in parts.items():
                    scopes[scope][column] += value * part / (weight or 1.0)
    for scope, columns in scopes.items():
        units[unit_of(scope)].update(columns)
    return units, scopes, macros


def total(columns):
    return sum(columns[column] for column in COLUMNS)


def dynamic(columns):
    return columns["internal"] + columns["switching"]


def parse_sta(text, with_spef):
    sections = {}
    for match in re.finditer(r"^POWER (.+?) begin\n(.*?)^POWER \1 end$", text, re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = match.group(2)
    needed = ["design", "annotation", "clock net"] + (["parasitics"] if with_spef else [])
    absent = [name for name in needed if name not in sections]
    if absent:
        raise PowerError(f"OpenSTA printed no {' and no '.join(absent)} section")
    report = json.loads(sections["design"])
    annotated = re.search(r"^saif\s+(\d+)", sections["annotation"], re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)", sections["annotation"], re.MULTILINE)
    if annotated is None or unannotated is None:
        raise PowerError("the activity annotation report has no saif or unannotated count")
    capacitance = re.search(r"Total capacitance: ([\d.]+)-([\d.]+)", sections["clock net"])
    drivers = re.search(r"^Driver pins\n(.*?)\n", sections["clock net"], re.MULTILINE)
    if capacitance is None or drivers is None:
        raise PowerError("the clock net report has no capacitance or driver")
    found = {
        "groups": report,
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "clock_net_ff": (float(capacitance.group(1)) + float(capacitance.group(2))) / 2,
        "clock_net_from_port": "input port" in drivers.group(1),
        "annotation": sections["annotation"].strip(),
        "wires_missing": None,
    }
    if with_spef:
        counts = [re.search(rf"^Found (\d+) {kind}unannotated drivers", sections["parasitics"], re.MULTILINE)
                  for kind in ("", "partially ")]
        if None in counts:
            raise PowerError("the parasitic annotation report has no driver counts")
        pins = [line.strip().replace("\\", "") for line in sections["parasitics"].splitlines() if line.startswith(" ")]
        if len(pins) != sum(int(count.group(1)) for count in counts):
            raise PowerError("the parasitic annotation report does not list every driver it counts")
        found["wires_missing"] = pins
    return found


def loaded(design, pin):
    """Whether the net that a driver pin drives has any load."""
    instance, _, port = pin.rpartition("/")
    if not instance and pin in design.ports:
        return bool(design.loads.get(pin))
    if instance not in design.instances or port not in design.instances[instance][1]:
        raise PowerError(f"OpenSTA names a driver {pin} that is not in the netlist")
    return bool(design.loads.get(design.instances[instance][1][port]))


def supply_voltage(libraries):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    return float(match.group(1))
    raise PowerError("no nominal voltage in the Liberty files")


def spef_of(entries, corner):
    """The SPEF of a corner from entries FILE (every corner) or CORNER=FILE; empty for none."""
    chosen = ""
    for entry in entries:
        name, _, path = entry.rpartition("=")
        if name in ("", corner):
            chosen = path
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist (.v) of the block")
    parser.add_argument("--spef", nargs="*", default=[], help="FILE for every corner, or CORNER=FILE")
    parser.add_argument("--extracted", action="store_true", help="every corner must have its SPEF")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"], help="the first is held to the limits")
    parser.add_argument("--out", default=os.path.join("build", "vit", "power"), help="folder for the reports")
    parser.add_argument("--work", default="", help="simulation folder (default: OUT/sim)")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "4")))
    parser.add_argument("--loads", nargs="+", default=list(LOADS), choices=list(LOADS))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and OpenSTA threads")
    arguments = parser.parse_args()

    started = time.time()
    out = os.path.abspath(arguments.out)
    work = os.path.abspath(arguments.work or os.path.join(out, "sim"))
    netlist_path = os.path.abspath(arguments.netlist)
    if not os.path.exists(netlist_path):
        raise PowerError(f"{arguments.netlist} does not exist")
    spefs = {corner: spef_of(arguments.spef, corner) for corner in arguments.corners}
    for corner, path in spefs.items():
        if path and not os.path.exists(path):
            raise PowerError(f"the {corner} SPEF {path} does not exist")
        if not path and arguments.extracted:
            raise PowerError(f"no SPEF for corner {corner}")
    spefs = {corner: os.path.abspath(path) if path else "" for corner, path in spefs.items()}
    os.makedirs(out, exist_ok=True)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as stream:
        design_json = json.load(stream)
    period_ns = float(design_json["clocks"][0]["period_ns"])
    clock_port = design_json["clocks"][0]["port"]
    period_ps = round(period_ns * 1000)
    runs = [entry.split() for entry in design_json["bench"]["plusargs"]]

    # netlist, cells and the clock source
    cells = nl.read_liberty_cells()
    design = nl.load(netlist_path)
    nl.report_shorts(design, "power")
    # The constraints name an RVT driving cell, which a netlist after the tree may no longer use.
    flavours = sorted(({nl.split_master(master)[1] for master, _ in design.instances.values()} | {"R"}) - {None})
    loads_of_clock = design.loads.get(clock_port, [])
    clock_tree = bool(loads_of_clock) and all(
        nl.split_master(design.instances[inst][0])[0].startswith(("BUF", "INV", "CKINV", "HB"))
        for inst, _ in loads_of_clock if inst != "port")
    macro_libraries = [os.path.join(nl.PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in design_json["macros"]]
    libraries = {corner: liberty_files(corner, flavours) + macro_libraries for corner in arguments.corners}
    volts = {corner: supply_voltage(files[:1]) for corner, files in libraries.items()}
    drivers = len(design.drivers)

    binary = build_simulator(design_json, netlist_path, work, arguments.jobs)
    kinds, shares = unit_shares(design, cells, clock_port, SCOPE_DEPTH)

    results = {}
    for name in arguments.loads:
        load = LOADS[name]
        plusargs = next((["+" + word.lstrip("+") for word in entry] for entry in runs
                         if "+" + load["run"] in entry), None)
        if plusargs is None:
            raise PowerError(f"design.json lists no bench run +{load['run']}")
        plusargs = plusargs + [f"+period_ns={period_ns:g}"]

        # activity of the load's window
        figures, first_seconds = simulate(binary, plusargs, os.path.join(work, f"{name}.first.log"))
        begin_ns, end_ns = window_of(name, load, figures)
        if end_ns <= begin_ns:
            raise PowerError(f"{name}: empty window {begin_ns} to {end_ns} ns")
        saif = os.path.join(work, f"{name}.saif")
        window = [f"+power_saif={saif}", f"+power_from_ps={round(begin_ns * 1000)}",
                  f"+power_to_ps={round(end_ns * 1000)}"]
        _, second_seconds = simulate(binary, plusargs + window, os.path.join(work, f"{name}.saif.log"))
        settled = settle_saif(saif)
        log(f"{name}: window {begin_ns:.0f} to {end_ns:.0f} ns, runs of {first_seconds:.0f} and {second_seconds:.0f} s, "
            f"{settled} still nets set to no transition")
        activity = read_saif_summary(saif, design, cells, period_ps, SCOPE_DEPTH)

        # power at each corner
        corners = {}
        for corner in arguments.corners:
            label = f"{name}_{corner}"
            environment = dict(os.environ, POWER_LIBERTY=" ".join(libraries[corner]), POWER_NETLIST=netlist_path,
                               POWER_TOP=design.top, POWER_CLOCK_TREE="1" if clock_tree else "0",
                               POWER_SDC=os.path.join(ROOT, design_json["flow"]["sdc"][0]),
                               POWER_SPEF=spefs[corner], POWER_SAIF=saif,
                               POWER_SCOPE=f"TOP/{design_json['bench']['top']}/dut", POWER_CLOCK_PORT=clock_port,
                               POWER_INSTANCES=os.path.join(work, f"{label}.instances.json"),
                               POWER_CLOCK_PINS=os.path.join(work, f"{label}.clock_pins.json"))
            sta_log = os.path.join(work, f"{label}.sta.log")
            status, sta_seconds = run(["sta", "-no_splash", "-exit", "-threads", str(arguments.jobs),
                                       os.path.join(SCRIPTS, "power.tcl")], sta_log, environment)
            text = open(sta_log, errors="replace").read()
            if status != 0 or re.search(r"^Error", text, re.MULTILINE):
                raise PowerError(f"OpenSTA failed on {label}, see {sta_log}")
            sta = parse_sta(text, bool(spefs[corner]))
            pins = sta["annotated"] + sta["unannotated"]
            if pins == 0 or sta["annotated"] / pins < LEAST_ANNOTATED:
                raise PowerError(f"{label}: activity of {sta['annotated']} of {pins} pins from the SAIF, "
                                 f"below {100 * LEAST_ANNOTATED:g} %")
            # A net without loads has no wire, so only loaded nets count.
            if sta["wires_missing"] is not None:
                missing = [pin for pin in sta["wires_missing"] if loaded(design, pin)]
                sta["wires_counts"] = (len(missing), len(sta["wires_missing"]) - len(missing))
                if len(missing) > MOST_UNANNOTATED_DRIVERS * drivers:
                    raise PowerError(f"{label}: {len(missing)} of {drivers} loaded nets have no or partial parasitics "
                                     f"in {spefs[corner]} (above {100 * MOST_UNANNOTATED_DRIVERS:g} %), such as "
                                     f"{', '.join(missing[:3])}")

            groups = sta["groups"]
            # The clock port's net is switched by no cell, so OpenSTA leaves it out.
            clock_net_mw = 0.0
            if sta["clock_net_from_port"]:
                clock_net_mw = sta["clock_net_ff"] * 1e-15 * volts[corner] ** 2 / (period_ns * 1e-9) * 1e3
            units, scopes, macros = power_by_unit(environment["POWER_INSTANCES"], environment["POWER_CLOCK_PINS"],
                                                  kinds, shares)
            units["clock tree"]["switching"] += clock_net_mw
            corners[corner] = {
                "groups": groups, "sta": sta, "clock_net_mw": clock_net_mw, "units": units, "scopes": scopes,
                "macros": macros, "volts": volts[corner], "seconds": sta_seconds,
                "cells_mw": sum(total(units[unit]) for unit in units),
                "macro_mw": sum(total(group) for group in macros.values()),
            }
            reported = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock")) * 1e3
            if abs(corners[corner]["cells_mw"] - clock_net_mw - reported) > 1e-3 * max(reported, 1e-3):
                raise PowerError(f"{label}: the cells add up to {corners[corner]['cells_mw'] - clock_net_mw:.4f} mW "
                                 f"against OpenSTA's {reported:.4f} mW")
            log(f"{label}: {corners[corner]['cells_mw']:.3f} mW in standard cells, "
                f"{corners[corner]['macro_mw']:.3f} mW in macros, OpenSTA {sta_seconds:.0f} s")

        with open(saif, "rb") as source, gzip.open(os.path.join(out, f"{name}.saif.gz"), "wb") as target:
            shutil.copyfileobj(source, target)
        os.remove(saif)
        results[name] = {"window_ns": (begin_ns, end_ns), "plusargs": plusargs, "activity": activity,
                         "corners": corners}

    context = {"netlist": netlist_path, "spefs": spefs, "clock_tree": clock_tree, "corners": arguments.corners,
               "lanes": arguments.lanes}
    if "full" in results and "idle" in results:
        results["full"]["paced"] = pace(results["full"], results["idle"], arguments.lanes)
    for name, result in results.items():
        write_load_report(os.path.join(out, f"{name}.rpt"), name, result, context)
    return summarize(results, context, out, time.time() - started)


def pace(full, idle, lanes):
    """Full load at the stated tile rate: the workload's energy spread over the paced time, idle in the gaps."""
    window = full["activity"]["cycles"]
    tiles = tiles_in_window(os.path.join(ROOT, "tests", "cases", "workload.txt"), LOADS["full"]["marks"])
    paced_cycles = tiles * TILE_CYCLES * 4 / lanes
    busy = min(1.0, window / paced_cycles)

    def mix(busy_columns, rest_columns):
        keys = set(busy_columns) | set(rest_columns)
        return collections.Counter({key: busy * busy_columns[key] + (1 - busy) * rest_columns[key] for key in keys})

    corners = {}
    for corner, measured in full["corners"].items():
        rest = idle["corners"][corner]
        paced = {"units": {}, "scopes": {}, "macros": {}}
        for table in ("units", "scopes", "macros"):
            for key in set(measured[table]) | set(rest[table]):
                paced[table][key] = mix(measured[table].get(key, collections.Counter()),
                                        rest[table].get(key, collections.Counter()))
        paced["cells_mw"] = busy * measured["cells_mw"] + (1 - busy) * rest["cells_mw"]
        paced["macro_mw"] = busy * measured["macro_mw"] + (1 - busy) * rest["macro_mw"]
        corners[corner] = paced
    return {"tiles": tiles, "window_cycles": window, "paced_cycles": paced_cycles, "busy": busy, "corners": corners}


def unit_table(corner_result, lanes):
    lines = [f"{'unit':<28} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9} {'clock pins':>11}"]

    def row(label, columns):
        return (f"{label:<28} {columns['internal']:>9.4f} {columns['switching']:>10.4f} {columns['leakage']:>9.4f} "
                f"{total(columns):>9.4f} {columns['clock pins']:>11.4f}")

    units = corner_result["units"]
    extra = [unit for unit in sorted(set(units) - set(unit_order(lanes))) if total(units[unit])]
    for unit in unit_order(lanes) + extra:
        lines.append(row(unit, units.get(unit, collections.Counter())))
    cells = collections.Counter()
    for columns in units.values():
        cells.update(columns)
    lines.append(row("standard cells", cells))
    macros = corner_result["macros"]
    everything = collections.Counter()
    for label in [label for _, label in MACRO_GROUPS] + sorted(set(macros) - {label for _, label in MACRO_GROUPS}):
        if label in macros:
            lines.append(row(f"{label} ({macros[label]['count']:.0f})", macros[label]))
            everything.update(macros[label])
    lines.append(row("macros", everything))
    return lines


def scope_table(corner_result, activity):
    lines = [f"{'block':<36} {'flops':>6} {'toggles':>8} {'internal':>9} {'switching':>10} {'leakage':>9} "
             f"{'clock pins':>11}"]
    for scope in sorted(scope for scope in corner_result["scopes"] if arithmetic(scope)):
        columns = corner_result["scopes"][scope]
        flops, _, toggles = activity["units"].get(scope, (0, 0.0, 0.0)) if activity else (0, 0.0, 0.0)
        rate = f"{toggles / flops:>8.4f}" if flops else f"{'':>8}"
        lines.append(f"{scope:<36} {flops:>6} {rate} {columns['internal']:>9.4f} {columns['switching']:>10.4f} "
                     f"{columns['leakage']:>9.4f} {columns['clock pins']:>11.4f}")
    return lines


def write_load_report(path, name, result, context):
    begin, end = result["window_ns"]
    activity = result["activity"]
    paced = result.get("paced")
    lines = [
        f"Power at {name} load",
        "",
        f"netlist        {context['netlist']}",
        "parasitics     " + ", ".join(f"{corner} {spef or 'none (pin capacitance only)'}"
                                      for corner, spef in context["spefs"].items()),
        f"clock          {'propagated' if context['clock_tree'] else 'ideal (no tree in the netlist)'}",
        f"activity       {name}.saif.gz, bench run {' '.join(result['plusargs'])}",
        f"window         {begin:.1f} to {end:.1f} ns ({activity['cycles']:.0f} cycles)",
    ]
    if paced:
        lines += [
            "",
            f"The workload's {paced['tiles']} tiles run back to back in {paced['window_cycles']:.0f} cycles. Full load is",
            f"one tile every {TILE_CYCLES * 4 / context['lanes']:.0f} cycles, so the window's power counts for "
            f"{100 * paced['busy']:.1f} % of the paced time",
            "and idle power for the rest. The group tables give the window, the unit tables full load.",
        ]
    lines += ["", "Power is in mW. Clock pins are the flops' clock-pin internal power, part of internal."]
    for corner, measured in result["corners"].items():
        groups = measured["groups"]
        lines += ["", f"Corner {corner} ({measured['volts']:g} V){', held to the limits' if corner == context['corners'][0] else ''}",
                  "", f"{'group':<16} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9}"]
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            values = groups[group]
            lines.append(f"{group:<16} {values['internal'] * 1e3:>9.4f} {values['switching'] * 1e3:>10.4f} "
                         f"{values['leakage'] * 1e3:>9.4f} {values['total'] * 1e3:>9.4f}")
        if measured["clock_net_mw"]:
            lines.append(f"The clock port's net ({measured['sta']['clock_net_ff']:.1f} fF) adds "
                         f"{measured['clock_net_mw']:.4f} mW as C V^2 f, charged to the clock tree.")
        shown = paced["corners"][corner] if paced else measured
        lines += ["", f"By unit{', full load' if paced else ''}. Logic is charged to the registers it feeds.", ""]
        lines += unit_table(shown, context["lanes"])
        if measured["sta"]["wires_missing"] is not None:
            with_loads, without = measured["sta"]["wires_counts"]
            lines += ["", f"Drivers without full parasitics: {with_loads} on loaded nets, {without} on nets without loads"]
    first = context["corners"][0]
    lines += ["", f"Anchor and lane arithmetic at {first}{', workload window' if paced else ''}. Toggles are the "
              "flops' output", "transitions a flop a cycle.", ""]
    lines += scope_table(result["corners"][first], activity)
    lines += [
        "",
        "Activity",
        "",
        result["corners"][first]["sta"]["annotation"],
        "",
        f"flops                      {activity['flops']}",
        f"clock edges a flop a cycle {activity['clocked']:.4f}",
        f"output toggles a cycle     {activity['toggles']:.4f}",
        "",
        "Macro power rests on the typical-only Liberty view of the SRAM macros at every corner, so it is an estimate.",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def summarize(results, context, out, seconds):
    corners = context["corners"]
    first = corners[0]
    lines = [
        "Power at idle, partial and full load",
        "",
        f"netlist      {context['netlist']}",
        "parasitics   " + ", ".join(f"{corner} {spef or 'none'}" for corner, spef in context["spefs"].items()),
        f"clock        {'propagated' if context['clock_tree'] else 'ideal (no tree in the netlist)'}",
        f"reports      idle.rpt, partial.rpt, full.rpt, each with its activity (.saif.gz) beside it",
        "",
        f"{'load':<26} " + " ".join(f"{corner + ' cells':>10} {corner + ' macros':>10}" for corner in corners),
    ]

    def figures(label, by_corner):
        return f"{label:<26} " + " ".join(f"{by_corner[corner]['cells_mw']:>10.4f} {by_corner[corner]['macro_mw']:>10.4f}"
                                          for corner in corners)

    for name in ("idle", "partial"):
        if name in results:
            lines.append(figures(name, results[name]["corners"]))
    if "full" in results:
        lines.append(figures("workload, back to back", results["full"]["corners"]))
    failures = []
    status = 0
    if all(name in results for name in LOADS):
        paced = results["full"]["paced"]
        lines.append(figures("full, paced", paced["corners"]))
        lines += [
            "",
            f"The workload's {paced['tiles']} tiles take {paced['window_cycles']:.0f} cycles back to back. Full load is",
            f"one tile every {TILE_CYCLES * 4 / context['lanes']:.0f} cycles, so its energy is spread over "
            f"{paced['paced_cycles']:.0f} cycles with idle power in the gaps.",
            "",
            f"Standard-cell ratios. The {first} figures are held to the limits"
            + (f", {', '.join(corners[1:])} stand beside them." if len(corners) > 1 else "."),
            "",
            f"{'ratio':<16} " + " ".join(f"{corner:>8}" for corner in corners) + f" {'limit':>8}",
        ]
        ratios = {}
        for name, limit in (("idle", IDLE_RATIO), ("partial", PARTIAL_RATIO)):
            ratios[name] = {corner: results[name]["corners"][corner]["cells_mw"] / paced["corners"][corner]["cells_mw"]
                            for corner in corners}
            lines.append(f"{name + ' / full':<16} " + " ".join(f"{ratios[name][corner]:>8.3f}" for corner in corners)
                         + f" {limit:>8.2f}")
            if ratios[name][first] > limit:
                failures.append(f"{name} load is {100 * ratios[name][first]:.1f} % of full load at {first} "
                                f"(at most {100 * limit:.0f} %)")

        # units
        lines += ["", f"Standard cells by unit at {first} in mW. Excess is partial load less "
                      f"{PARTIAL_RATIO:.0%} of full load,", "so a unit above zero raises the partial ratio.", "",
                  f"{'unit':<24} {'idle':>9} {'partial':>9} {'full':>9} {'excess':>9} {'idle leak':>10}"]
        for unit in unit_order(context["lanes"]):
            idle = results["idle"]["corners"][first]["units"].get(unit, collections.Counter())
            partial = results["partial"]["corners"][first]["units"].get(unit, collections.Counter())
            full = paced["corners"][first]["units"].get(unit, collections.Counter())
            lines.append(f"{unit:<24} {total(idle):>9.4f} {total(partial):>9.4f} {total(full):>9.4f} "
                         f"{total(partial) - PARTIAL_RATIO * total(full):>9.4f} {idle['leakage']:>10.4f}")

        # arithmetic
        lines += ["", f"Anchor and lane arithmetic at {first}: dynamic power (internal and switching) in mW, with",
                  "the flops' output toggles a flop a cycle at idle. Logic is charged to the registers it feeds.", "",
                  f"{'block':<36} {'idle':>8} {'partial':>8} {'full':>8} {'idle toggles':>13}"]
        idle_activity = results["idle"]["activity"]["units"]
        for scope in sorted(scope for scope in results["partial"]["corners"][first]["scopes"] if arithmetic(scope)):
            values = [dynamic(table.get(scope, collections.Counter())) for table in (
                results["idle"]["corners"][first]["scopes"], results["partial"]["corners"][first]["scopes"],
                paced["corners"][first]["scopes"])]
            flops, _, toggles = idle_activity.get(scope, (0, 0.0, 0.0))
            rate = f"{toggles / flops:>13.5f}" if flops else f"{'':>13}"
            lines.append(f"{scope:<36} {values[0]:>8.4f} {values[1]:>8.4f} {values[2]:>8.4f} {rate}")
    else:
        failures.append("not every load was measured, so no ratio is judged")
        status = 2
    lines += ["", "Macro power rests on the typical-only Liberty view of the SRAM macros, so it is an estimate."]
    missing = [corner for corner, spef in context["spefs"].items() if not spef]
    if missing:
        lines.append(f"Without parasitics at {', '.join(missing)} those figures are estimates.")
    lines += ["", f"run time {seconds:.0f} s"]
    lines += [""] + [f"power: {failure}" for failure in failures]
    lines.append(f"POWER {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(out, "summary.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures and status == 0:
        status = 1
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, nl.NetlistError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"power: cannot run: {error}")
        print("POWER FAIL")
        sys.exit(2)
