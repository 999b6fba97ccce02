#!/usr/bin/env python3
"""Reads the hand-off views back as chip integration would, and holds them to the block's own timing and floorplan."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)

DESIGN = "vit"
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 5.0
EDGE_UM = 0.001

# pin sides of the floorplan, by port name
SIDES = (
    (r"tag_|status_", "west"),
    (r"l2_", "north"),
    (r"sh_", "east"),
    (r"clk$|rst_n$|scan_", "south"),
)


class ViewsError(Exception):
    pass


def views_of(folder):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.sdc", "timing_model.sdc"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    return {name: os.path.join(folder, name) for name in names}


def flow_setting(name):
    with open(os.path.join(ROOT, "flow", "config.tcl")) as stream:
        match = re.search(rf"^set {name} \{{(.*)\}}\s*$", stream.read(), re.MULTILINE)
    if match is None:
        raise ViewsError(f"flow/config.tcl sets no {name}")
    return match.group(1)


def read_lef(path):
    """Outline, pin shapes and obstructed layers of the block's macro."""
    size = None
    pins = {}
    pin = None
    layer = None
    obstructed = set()
    in_obstruction = False
    with open(path) as stream:
        tokens = re.findall(r"[^\s;]+|;", stream.read())
    macro = False
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "MACRO":
            macro = following == DESIGN
        elif not macro:
            continue
        elif token == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            pins[following] = pin
        elif token == "OBS" or (token == "END" and following == DESIGN):
            pin = None
            in_obstruction = token == "OBS"
        elif pin is None:
            if in_obstruction and token == "LAYER":
                obstructed.add(following)
            continue
        elif token == "DIRECTION":
            pin["direction"] = following
        elif token == "USE":
            pin["use"] = following
        elif token == "LAYER":
            layer = following
        elif token in ("RECT", "POLYGON"):
            values = []
            for word in tokens[index + 1:]:
                if word == ";":
                    break
                if word != "MASK" and re.match(r"^-?[\d.]+$", word):
                    values.append(float(word))
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if size is None:
        raise ViewsError(f"{path} has no macro {DESIGN} with a size")
    return size, pins, obstructed


def side_of(shape, size):
    _, left, bottom, right, top = shape
    width, height = size
    sides = []
    if left <= EDGE_UM:
        sides.append("west")
    if right >= width - EDGE_UM:
        sides.append("east")
    if bottom <= EDGE_UM:
        sides.append("south")
    if top >= height - EDGE_UM:
        sides.append("north")
    return sides


def check_lef(path, failures):
    size, pins, obstructed = read_lef(path)
    pin_layers = {side: layers.split() for side, layers in re.findall(r"(\w+) \{([^}]*)\}", flow_setting("pin_layers"))}
    power_layers = flow_setting("power_layers").split()
    counts = {}
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            failures.append(f"LEF pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            counts[name] = (pin["use"], len(pin["shapes"]), layers)
            if set(layers) - set(power_layers):
                failures.append(f"supply pin {name} has shapes on {', '.join(layers)}, not only {'/'.join(power_layers)}")
            if power_layers[-1] not in layers:
                failures.append(f"supply pin {name} has no shape on {power_layers[-1]}")
            continue
        expected = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if expected is None:
            failures.append(f"LEF pin {name} belongs to no side of the floorplan")
            continue
        for shape in pin["shapes"]:
            sides = side_of(shape, size)
            if sides != [expected]:
                failures.append(f"LEF pin {name} lies on {'/'.join(sides) or 'no edge'}, not on the {expected} edge")
            if shape[0] not in pin_layers[expected]:
                failures.append(f"LEF pin {name} is on {shape[0]}, not on {'/'.join(pin_layers[expected])}")
        counts.setdefault(expected, 0)
        counts[expected] += 1
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(pins[name]["use"] for name in supplies) != ["GROUND", "POWER"]:
        failures.append(f"the LEF has supply pins {', '.join(supplies) or 'none'}, not one power and one ground")
    signals = {name: pin["direction"].lower() for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    return size, signals, counts, pin_layers, power_layers, obstructed


def read_ports(path):
    """Bit-level ports of the block's module in a netlist, with their directions and buses."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^\s*module\s+{DESIGN}\b.*?\);(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise ViewsError(f"{path} has no module {DESIGN}")
    bits = {}
    buses = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.MULTILINE):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            buses.append((name, direction, high, low))
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    bits[f"{name}[{bit}]"] = direction
            else:
                bits[name] = direction
    if not bits:
        raise ViewsError(f"module {DESIGN} in {path} declares no ports")
    return bits, buses


def check_gds(path, size, failures):
    try:
        import klayout.db as kdb
    except ImportError:
        raise ViewsError("the klayout module is missing; run this script with $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        failures.append(f"the GDS has top cells {', '.join(tops) or 'none'}, not {DESIGN} alone")
        return None
    box = layout.top_cell().dbbox()
    width, height = size
    if box.left < -EDGE_UM or box.bottom < -EDGE_UM or box.right > width + EDGE_UM or box.top > height + EDGE_UM:
        failures.append(f"the GDS extends to ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um, "
                        f"outside the LEF outline of {width} x {height} um")
    return box


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise ViewsError(f"{path} gives no nominal voltage")


def check_corners(files, corners, failures):
    """Each timing model's voltage against the kit's cells of its corner."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    voltages = {}
    for corner in corners:
        model = nominal_voltage(files[f"{DESIGN}_{corner}.lib"])
        cells = nominal_voltage(os.path.join(kit, f"asap7sc7p5t_AO_LVT_{corner}_nldm_211120.lib.gz"))
        voltages[corner] = model
        if abs(model - cells) > 1e-6:
            failures.append(f"the {corner} model is written at {model} V, and the kit's {corner} cells at {cells} V")
    return voltages


def run_session(role, corner, folder, out, extra):
    environment = dict(os.environ, VIEWS_ROLE=role, VIEWS_CORNER=corner, VIEWS_FOLDER=os.path.abspath(folder), **extra)
    tool = ["sta", "-no_splash", "-exit"] if role == "flat" else ["openroad", "-no_init", "-no_splash", "-exit"]
    log = os.path.join(out, f"{role}_{corner}.log")
    with open(log, "w") as stream:
        return subprocess.Popen(tool + ["-threads", "1", os.path.join(SCRIPTS, "views_check.tcl")], stdout=stream,
                                stderr=subprocess.STDOUT, cwd=ROOT, env=environment), log


def finish_session(process, log, role, corner):
    status = process.wait()
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        raise ViewsError(f"the {role} session at {corner} failed: {'; '.join(errors[:2]) or f'exit {status}'}, see {log}")
    found = {"ports": {}, "pins": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "VIEWS":
            continue
        if words[1] in ("ocv", "nominal", "model") and len(words) == 10:
            value = [None if word == "none" else float(word) for word in words[5:7] + words[8:10]]
            found["ports"].setdefault(words[1], {})[words[2]] = {
                "direction": words[3], "max": (value[0], value[1]), "min": (value[2], value[3])}
        elif words[1] == "pin":
            found["pins"][words[2]] = words[3]
        elif words[1] in ("period", "insertion"):
            found[words[1]] = float(words[2])
        elif words[1] == "master":
            found["master"] = (words[2], float(words[3]), float(words[4]))
    return found


def uncertainty(sdc):
    """Setup and hold uncertainty of the block's clock, in the SDC's time unit (ps)."""
    values = {}
    with open(sdc) as stream:
        for line in stream:
            match = re.match(r"^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?([-\d.eE+]+)", line)
            if match:
                for side in [match.group(1)] if match.group(1) else ["setup", "hold"]:
                    values[side] = float(match.group(2))
    if sorted(values) != ["hold", "setup"]:
        raise ViewsError(f"{sdc} gives no setup and hold uncertainty")
    return values["setup"], values["hold"]


def port_times(entry):
    """Required time at an input and arrival at an output, each side, from a slack and the port's own time."""
    times = {}
    for side in ("max", "min"):
        slack, own = entry[side]
        if slack is None:
            times[side] = None
        elif entry["direction"] == "input":
            times[side] = own + slack if side == "max" else own - slack
        else:
            times[side] = own - slack if side == "max" else own + slack
    return times


def write_top(path, buses):
    lines = [f"module chip ({', '.join(name for name, *_ in buses)});"]
    for name, direction, high, low in buses:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in buses)
    lines += [f"  {DESIGN} u_{DESIGN} (\n    {connections}\n  );", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_top_constraints(path, flat, period, setup, hold, loads):
    """The block's port budgets as the chip sees them: each port's time from the flat timing.

    The chip's clock reaches the block's pin with no delay here, and the
    model's clock tree arcs add the block's own insertion delay.
    """
    lines = [f"create_clock -name clk -period {period:.4f} [get_ports clk]",
             "set_propagated_clock [get_clocks clk]",
             f"set_clock_uncertainty -setup {setup:.4f} [get_clocks clk]",
             f"set_clock_uncertainty -hold {hold:.4f} [get_clocks clk]"]
    lines += loads
    for name, entry in sorted(flat.items()):
        for side in ("max", "min"):
            own = entry[side][1]
            if own is None:
                continue
            if entry["direction"] == "input":
                lines.append(f"set_input_delay -clock clk -{side} {own:.4f} [get_ports {{{name}}}]")
            else:
                delay = period - setup - own if side == "max" else hold - own
                lines.append(f"set_output_delay -clock clk -{side} {delay:.4f} [get_ports {{{name}}}]")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def compare(corner, flat, model, ocv, failures):
    """Differences of the model's port times from the flat ones, in ps, with the ports that miss."""
    rows = []
    for name, entry in sorted(flat.items()):
        other = model.get(name)
        if other is None:
            failures.append(f"{corner}: port {name} is missing from the model's instance")
            continue
        flat_times = port_times(entry)
        model_times = port_times(other)
        sign_off = port_times(ocv[name])
        for side in ("max", "min"):
            # The model has one clock-to-output delay, the late one, so the
            # early arrival at an output is reported and not held to it.
            held = not (entry["direction"] == "output" and side == "min")
            if (flat_times[side] is None) != (model_times[side] is None):
                failures.append(f"{corner}: {name} {side} is timed in the "
                                f"{'flat block' if model_times[side] is None else 'model'} only")
                continue
            if flat_times[side] is None:
                continue
            difference = model_times[side] - flat_times[side]
            rows.append((name, entry["direction"], side, flat_times[side], model_times[side], difference,
                         sign_off[side], held))
            if held and abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner}: {name} {side} {'required' if entry['direction'] == 'input' else 'arrival'} "
                                f"{model_times[side]:.1f} ps in the model, {flat_times[side]:.1f} ps flat")
    return rows


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--out", default=os.path.join("build", "views-check"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    arguments = parser.parse_args()

    started = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    files = views_of(arguments.views)
    missing = [name for name, path in files.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise ViewsError(f"missing or empty in {arguments.views}: {', '.join(missing)}")
    failures = []
    lines = [f"Hand-off views in {os.path.abspath(arguments.views)}", ""]

    # abstract, netlist and layout
    size, signals, counts, pin_layers, power_layers, obstructed = check_lef(files[f"{DESIGN}.lef"], failures)
    supplies = [name for name in counts if name not in ("west", "north", "east", "south")]
    ports, buses = read_ports(files[f"{DESIGN}.v"])
    for name in sorted(set(ports) ^ set(signals)):
        failures.append(f"port {name} is in the {'netlist' if name in ports else 'LEF'} only")
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name]:
            failures.append(f"port {name} is an {ports[name]} in the netlist and an {signals[name]} in the LEF")
    box = check_gds(files[f"{DESIGN}.gds"], size, failures)
    lines += [f"outline      {size[0]} x {size[1]} um (LEF)"]
    if box is not None:
        lines.append(f"GDS          top cell {DESIGN}, shapes from ({box.left:.3f}, {box.bottom:.3f}) to "
                     f"({box.right:.3f}, {box.top:.3f}) um")
    lines.append(f"ports        {len(ports)} bits in the netlist, {len(signals)} signal pins in the LEF")
    for side in ("west", "north", "east", "south"):
        lines.append(f"{side:<12} {counts.get(side, 0)} pins on {'/'.join(pin_layers[side])}")
    for name, value in counts.items():
        if name not in ("west", "north", "east", "south"):
            use, shapes, layers = value
            lines.append(f"{name:<12} {use.lower()}, {shapes} shapes on {', '.join(layers)}")
    lines.append(f"obstructions {', '.join(sorted(obstructed, key=lambda name: (len(name), name))) or 'none'}")

    voltages = check_corners(files, arguments.corners, failures)
    lines.append("models       " + ", ".join(f"{corner} {volts:g} V" for corner, volts in voltages.items()))

    # timing at each corner: the flat block first, then the model under a top
    top = os.path.join(out, "chip.v")
    write_top(top, buses)
    setup, hold = uncertainty(files[f"{DESIGN}.sdc"])
    with open(files[f"{DESIGN}.sdc"]) as stream:
        loads = [line.strip() for line in stream if line.startswith("set_load")]
    flats = {}
    pending = list(arguments.corners)
    running = []
    while pending or running:
        while pending and len(running) < arguments.jobs:
            corner = pending.pop(0)
            running.append((corner, *run_session("flat", corner, arguments.views, out, {})))
        corner, process, log = running.pop(0)
        flats[corner] = finish_session(process, log, "flat", corner)
        if "period" not in flats[corner] or "nominal" not in flats[corner]["ports"]:
            raise ViewsError(f"the flat session at {corner} printed no period or port times, see {log}")
    models = {}
    for corner in arguments.corners:
        constraints = os.path.join(out, f"chip_{corner}.sdc")
        write_top_constraints(constraints, flats[corner]["ports"]["nominal"], flats[corner]["period"], setup, hold,
                              loads)
        running.append((corner, *run_session("model", corner, arguments.views, out,
                                             {"VIEWS_TOP": top, "VIEWS_SDC": constraints})))
    while running:
        corner, process, log = running.pop(0)
        models[corner] = finish_session(process, log, "model", corner)
        if "master" not in models[corner] or "model" not in models[corner]["ports"]:
            raise ViewsError(f"the model session at {corner} printed no master or port times, see {log}")

    lines += ["", f"Timing of the ports: the flat block (netlist, SPEF, timing_model.sdc) against its Liberty model",
              f"under a top that instances it. Input rows give the required time at the port, output rows the",
              f"arrival. The model is written with the derates set aside, so it is held to the flat timing",
              f"without them, within {TOLERANCE_PS:g} ps. The OCV column is the flat timing with the block's 5% derates.",
              "", f"{'corner':<7} {'insertion ps':>12} {'ports':>6} {'worst difference ps':>20}  port"]
    details = ["", f"{'corner':<7} {'port group':<16} {'side':<5} {'flat ps':>9} {'model ps':>9} {'diff':>7} "
                   f"{'OCV ps':>9}"]
    for corner in arguments.corners:
        flat, model = flats[corner], models[corner]
        kind, width, height = model["master"]
        if kind != "BLOCK" or abs(width - size[0]) > EDGE_UM or abs(height - size[1]) > EDGE_UM:
            failures.append(f"{corner}: the linked master is {kind} {width} x {height} um")
        for name in sorted((set(model["pins"]) - set(supplies)) ^ set(ports)):
            failures.append(f"{corner}: pin {name} is in the {'Liberty model' if name in model['pins'] else 'netlist'} only")
        rows = compare(corner, flat["ports"]["nominal"], model["ports"]["model"], flat["ports"]["ocv"], failures)
        held = [row for row in rows if row[7]]
        worst = max(held, key=lambda row: abs(row[5]), default=None)
        lines.append(f"{corner:<7} {flat['insertion']:>12.1f} {len({row[0] for row in rows}):>6} "
                     + (f"{worst[5]:>20.2f}  {worst[0]} {worst[2]}" if worst else f"{'none':>20}"))
        groups = {}
        for row in rows:
            key = (group_of(row[0]), row[2])
            if key not in groups or abs(row[5]) > abs(groups[key][5]):
                groups[key] = row
        for (group, side), row in sorted(groups.items()):
            note = "" if row[7] else "  (not held: the model's output delay is the late one)"
            sign_off = f"{row[6]:>9.1f}" if row[6] is not None else f"{'none':>9}"
            details.append(f"{corner:<7} {group:<16} {side:<5} {row[3]:>9.1f} {row[4]:>9.1f} {row[5]:>7.1f} "
                           f"{sign_off}{note}")
    lines += details
    lines += ["", "The SRAM macros have a typical-only Liberty view, and the block's timing and its models at SS and FF",
              "rest on it, so every figure here is an estimate.", "", f"run time {time.time() - started:.0f} s", ""]
    lines += [f"views_check: {failure}" for failure in failures]
    lines.append(f"VIEWS CHECK {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewsError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"views_check: cannot run: {error}")
        print("VIEWS CHECK FAIL")
        sys.exit(2)
