#!/usr/bin/env python3
"""Clock insertion delay, skew and slew of a built tree at SS, TT and FF, on a database (.odb)."""

import argparse
import os
import statistics
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)

SLEW_LIMIT_PS = 60.0
# insertion and skew of the registers at SS, derived in the plan (Clock tree)
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 50.0
PORT_SHARE = 0.05
PORT_LEAST_PS = 30.0


class TreeError(Exception):
    pass


def spef_of(entries, corner):
    """The SPEF for a corner from entries FILE or CORNER=FILE; empty for estimated parasitics."""
    chosen = ""
    for entry in entries:
        name, _, path = entry.rpartition("=")
        if name in ("", corner):
            chosen = path
    return chosen


def start_corner(arguments, corner, out):
    spef = spef_of(arguments.spef, corner)
    if spef and not os.path.exists(spef):
        raise TreeError(f"{spef} does not exist")
    environment = dict(os.environ, CLOCK_TREE_DB=os.path.abspath(arguments.database), CLOCK_TREE_CORNER=corner,
                       CLOCK_TREE_SPEF=os.path.abspath(spef) if spef else "",
                       CLOCK_TREE_SDC=os.path.join(ROOT, arguments.sdc), CLOCK_TREE_CLOCK=arguments.clock,
                       CLOCK_TREE_PORT=arguments.port, CLOCK_TREE_OUT=os.path.join(out, f"{corner}.txt"))
    log = open(os.path.join(out, f"{corner}.log"), "w")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join(SCRIPTS, "clock_tree.tcl")]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment), log


def read_corner(path):
    facts = {"sinks": {}, "ports": {}, "trunk": None, "unclocked": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] in ("period", "propagated"):
                facts[words[0]] = float(words[1])
            elif words[0] == "parasitics":
                facts["parasitics"] = words[1]
            elif words[0] == "trunk":
                facts["trunk"] = (words[1], int(words[2]))
            elif words[0] == "network":
                facts["nets"], facts["largest"] = int(words[1]), int(words[2])
            elif words[0] == "sink" and "none" in words[3:7]:
                facts["unclocked"].append(words[2])
            elif words[0] == "sink":
                early, late, rise, fall = map(float, words[3:7])
                facts["sinks"][words[2]] = {"kind": words[1], "latency": (early + late) / 2, "slew": max(rise, fall),
                                            "levels": None if words[7] == "-" else (int(words[7]), int(words[8]))}
            elif words[0] == "port":
                facts["ports"].setdefault(words[2].rpartition("/")[0], words[3])
    return facts


def summary(values):
    return min(values), statistics.mean(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database with a built clock tree, from the clock tree stage or later")
    parser.add_argument("--spef", nargs="*", default=[], help="FILE for every corner, or CORNER=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sdc", default=os.path.join("constraints", "func.sdc"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--port", default="clk", help="clock port")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "vit", "clock_tree"))
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database) or not arguments.database.endswith(".odb"):
        raise TreeError(f"{arguments.database} is not a database")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # One session a corner, so that no corner's latency leaks into another's.
    started = time.time()
    for corner in arguments.corners:
        result = os.path.join(out, f"{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
    sessions = {corner: start_corner(arguments, corner, out) for corner in arguments.corners}
    statuses = {}
    for corner, (process, log) in sessions.items():
        statuses[corner] = process.wait()
        log.close()
    corners = {}
    for corner, status in statuses.items():
        result = os.path.join(out, f"{corner}.txt")
        if status != 0 or not os.path.exists(result):
            raise TreeError(f"OpenROAD failed at {corner}, see {os.path.join(out, corner + '.log')}")
        corners[corner] = read_corner(result)

    failures = []
    print(f"design      {arguments.database}")
    print("parasitics  " + ", ".join(f"{corner} {facts['parasitics']}" for corner, facts in corners.items()))
    print()
    print(f"{'corner':<7} {'clock pins':<15} {'count':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    checks = []
    for corner, facts in corners.items():
        sinks = facts["sinks"]
        registers = {pin: sink for pin, sink in sinks.items() if sink["kind"] == "register"}
        macros = {pin: sink for pin, sink in sinks.items() if sink["kind"] == "macro"}
        at_ports = {pin: sink for pin, sink in registers.items() if pin.rpartition("/")[0] in facts["ports"]}
        if not registers or not at_ports:
            raise TreeError(f"{corner}: {len(registers)} registers and {len(at_ports)} of them on port paths found")
        if not facts["propagated"]:
            failures.append(f"{corner}: the clock is not propagated once the tree is built")
        trunk, on_trunk = facts["trunk"] or ("", 0)
        if on_trunk:
            failures.append(f"{corner}: no tree, {on_trunk} clock pins sit on the trunk net {trunk}")
        if not macros:
            failures.append(f"{corner}: no macro clock pin is clocked")
        if facts["unclocked"]:
            failures.append(f"{corner}: {len(facts['unclocked'])} clock pins see no clock edge, such as "
                            f"{', '.join(facts['unclocked'][:3])}")

        for label, group in (("registers", registers), ("macros", macros), ("port registers", at_ports)):
            if group:
                low, mean, high, skew = summary([sink["latency"] for sink in group.values()])
                print(f"{corner:<7} {label:<15} {len(group):>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {skew:>8.1f}")

        if corner == "SS":
            low, mean, high, skew = summary([sink["latency"] for sink in registers.values()])
            if mean > INSERTION_LIMIT_PS:
                failures.append(f"SS: register insertion delay {mean:.1f} ps (mean), over {INSERTION_LIMIT_PS:g} ps")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"SS: register skew {skew:.1f} ps ({low:.1f} to {high:.1f}), over {SKEW_LIMIT_PS:g} ps")

        # port registers and slew
        mean = statistics.mean(sink["latency"] for sink in registers.values())
        allowed = max(PORT_SHARE * facts["period"], PORT_LEAST_PS)
        offsets = sorted(((abs(sink["latency"] - mean), pin) for pin, sink in at_ports.items()), reverse=True)
        offset, pin = offsets[0]
        slew, slew_pin = max((sink["slew"], pin) for pin, sink in sinks.items())
        over = sum(1 for value, _ in offsets if value > allowed)
        checks.append((corner, slew, offset, allowed, over, len(offsets), pin, facts["ports"][pin.rpartition("/")[0]]))
        if offset > allowed:
            failures.append(f"{corner}: {over} port registers are over {allowed:.0f} ps from the mean arrival, "
                            f"the worst {pin} by {offset:.1f} ps")
        if corner == "TT" and slew > SLEW_LIMIT_PS:
            over_slew = sum(1 for sink in sinks.values() if sink["slew"] > SLEW_LIMIT_PS)
            failures.append(f"TT: clock slew {slew:.1f} ps at {slew_pin}, {over_slew} pins over {SLEW_LIMIT_PS:g} ps")

    print()
    print(f"{'corner':<7} {'slew ps':>8} {'port offset ps':>15} {'limit ps':>9} {'over':>9}  worst port register (port)")
    for corner, slew, offset, allowed, over, count, pin, port in checks:
        print(f"{corner:<7} {slew:>8.1f} {offset:>15.1f} {allowed:>9.0f} {f'{over}/{count}':>9}  {pin} ({port})")

    # tree structure
    facts = next(iter(corners.values()))
    levels = [sink["levels"] for sink in facts["sinks"].values() if sink["levels"] is not None]
    unreached = len(facts["sinks"]) - len(levels)
    print()
    print(f"tree        {facts['nets']} clock nets, at most {facts['largest']} clock pins on one net")
    if levels:
        print(f"depth       {min(cells for cells, _ in levels)} to {max(cells for cells, _ in levels)} buffers and "
              f"{min(gates for _, gates in levels)} to {max(gates for _, gates in levels)} clock gates from the port")
    if unreached:
        print(f"            {unreached} clock pins are not reached from the port through buffers and gates")
    print()
    print("Insertion delay is the mean of the early and late arrival of the rising edge at each clock pin.")
    print(f"Port registers are held to the larger of {100 * PORT_SHARE:g}% of the period and {PORT_LEAST_PS:g} ps "
          f"around the registers' mean, and the clock slew to {SLEW_LIMIT_PS:g} ps at TT.")
    print(f"At SS the registers' mean insertion delay is held to {INSERTION_LIMIT_PS:g} ps and their skew to "
          f"{SKEW_LIMIT_PS:g} ps.")
    print("The macros have a typical view only, so their clock pins' figures are estimates.")
    print(f"run time {time.time() - started:.0f} s")
    print()
    for failure in failures:
        print(f"clock_tree: {failure}")
    print(f"CLOCK TREE {'FAIL' if failures else 'PASS'}: {len(corners)} corners")
    return 1 if failures else 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TreeError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock_tree: cannot run: {error}")
        print("CLOCK TREE FAIL")
        sys.exit(2)
