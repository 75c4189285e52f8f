#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import read_settings

METALS = ["met1", "met2", "met3", "met4", "met5"]
EDGE_TOLERANCE = 0.001
STAMP = re.compile(r"generated-by|\d{4}-\d\d-\d\d|\d\d:\d\d:\d\d|(?<![\w.])/[\w.-]+/|^\s*date\s*:", re.M)
TABLE = re.compile(r"(?:cell|rise|fall)_(?:rise|fall|constraint)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", re.S)
# arcs that must be faster at each faster corner: clock to output, insertion delay of the trees, least period
FALLING_ARCS = ["rising_edge", "max_clock_tree_path", "minimum_period"]
CORNER = re.compile(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)$")


class Report:
    def __init__(self):
        self.failed = []

    def result(self, check, problems, summary):
        if problems:
            self.failed.append(check)
            print(f"FAIL {check}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... {len(problems) - 20} more")
        else:
            print(f"PASS {check}: {summary}")


def read_ports(path, top):
    """{port bit: direction} of the top module of a netlist."""
    ports = {}
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def read_dump(path):
    dump = {"macro": None, "pins": {}, "obstructions": [], "libraries": [], "libpins": {}, "complete": False}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "macro":
            dump["macro"] = {"name": words[1], "type": words[2], "width": float(words[3]),
                             "height": float(words[4])}
        elif words[0] == "pin":
            pin = dump["pins"].setdefault(words[1], {"direction": words[2].lower(), "use": words[3], "shapes": []})
            pin["shapes"].append((words[4], *map(float, words[5:9])))
        elif words[0] == "obstruction":
            dump["obstructions"].append(words[1])
        elif words[0] == "library":
            dump["libraries"].append({"file": words[1], "name": words[2], "cells": int(words[3])})
            dump["libpins"][words[2]] = {}
        elif words[0] == "libpin":
            dump["libpins"][words[1]][words[2]] = words[3]
        elif line == "end of views":
            dump["complete"] = True
    return dump


def compare_ports(view, pins, ports):
    problems = []
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{view}: no pin for port {name}")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{view}: pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            problems.append(f"{view}: {name} is {pins[name]}, the netlist has {ports[name]}")
    return problems


def side_of(name, settings):
    west = any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["WEST_PINS"].split())
    east = any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["EAST_PINS"].split())
    if west == east:
        return None
    return "west" if west else "east"


def check_read(dump, libraries, report):
    problems = []
    if not dump["complete"]:
        problems.append("the read-back session ended before its last line")
    if dump["macro"] is None:
        problems.append("no macro in the abstract")
    elif dump["macro"]["type"] != "BLOCK":
        problems.append(f"the macro is of class {dump['macro']['type']}, not BLOCK")
    read = {library["file"]: library for library in dump["libraries"]}
    for corner, path in libraries:
        if path not in read:
            problems.append(f"{path} was not read")
        elif read[path]["cells"] != 1:
            problems.append(f"{path} has no cell of the block")
    report.result("read", problems, f"abstract and {len(dump['libraries'])} timing models read back")


def check_ports(dump, ports, settings, report):
    signal = {name: pin["direction"] for name, pin in dump["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = compare_ports("abstract", signal, ports)
    supplies = {name: pin["use"] for name, pin in dump["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wanted = {settings["POWER_NET"]: "POWER", settings["GROUND_NET"]: "GROUND"}
    if supplies != wanted:
        problems.append(f"abstract: supply pins {supplies}, expected {wanted}")
    for library in dump["libraries"]:
        problems += compare_ports(library["name"], dump["libpins"][library["name"]], ports)
    report.result("ports", problems, f"{len(ports)} ports, {len(supplies)} supply pins, "
                  f"{len(dump['libraries'])} timing models")


def check_edges(dump, settings, report):
    problems = []
    width, height = dump["macro"]["width"], dump["macro"]["height"]
    counts = {"west": 0, "east": 0}
    for name, pin in sorted(dump["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(name, settings)
        if side is None:
            problems.append(f"{name} belongs to neither edge, or to both")
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            inside = x0 >= -EDGE_TOLERANCE and y0 >= -EDGE_TOLERANCE and x1 <= width + EDGE_TOLERANCE \
                and y1 <= height + EDGE_TOLERANCE
            at_edge = abs(x0) <= EDGE_TOLERANCE if side == "west" else abs(x1 - width) <= EDGE_TOLERANCE
            if not (inside and at_edge):
                problems.append(f"{name} has a shape at ({x0}, {y0}) ({x1}, {y1}), not on the {side} edge")
        counts[side] += 1
    report.result("edges", problems, f"{counts['west']} pins on the west edge, {counts['east']} on the east edge "
                  f"of {width} by {height} um")


def check_layers(dump, settings, supply_layer, report):
    problems = []
    low, high = METALS.index(settings["MIN_ROUTING_LAYER"]), METALS.index(settings["MAX_ROUTING_LAYER"])
    signal_layers = METALS[low:high + 1]
    for name, pin in sorted(dump["pins"].items()):
        allowed = [supply_layer] if pin["use"] in ("POWER", "GROUND") else signal_layers
        for layer in sorted({shape[0] for shape in pin["shapes"]} - set(allowed)):
            problems.append(f"{name} has a shape on {layer}")
    if not dump["obstructions"]:
        problems.append("the abstract has no obstruction")
    report.result("layers", problems, f"signal pins on {signal_layers[0]} to {signal_layers[-1]}, supply pins on "
                  f"{supply_layer}, obstructions on {len(set(dump['obstructions']))} layers")


def timing_groups(text):
    """(timing type, body) of every timing group of a Liberty file."""
    for start in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth, position = 1, start.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[start.end():position]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        yield (kind.group(1) if kind else "combinational"), body


def mean_delays(text):
    """{timing type: mean of its table values} of a Liberty file."""
    values = {}
    for kind, body in timing_groups(text):
        numbers = [float(value) for table in TABLE.findall(body)
                   for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", table)]
        values.setdefault(kind, []).extend(numbers)
    return {kind: sum(numbers) / len(numbers) for kind, numbers in values.items() if numbers}


def check_corners(libraries, report):
    problems = []
    means = []
    for corner, path in libraries:
        text = Path(path).read_text()
        match = CORNER.search(corner)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        if match and temperature and voltage:
            sign, degrees, volts, hundredths = match.groups()
            if float(temperature.group(1)) != (-1 if sign else 1) * float(degrees):
                problems.append(f"{corner}: nominal temperature {temperature.group(1)}")
            if abs(float(voltage.group(1)) - float(f"{volts}.{hundredths}")) > 0.001:
                problems.append(f"{corner}: nominal voltage {voltage.group(1)}")
        else:
            problems.append(f"{corner}: no nominal temperature and voltage to compare")
        delays = mean_delays(text)
        for kind in FALLING_ARCS:
            if kind not in delays:
                problems.append(f"{corner}: no {kind} arc")
        means.append((corner, delays))
    for (slower, slow), (faster, fast) in zip(means, means[1:]):
        for kind in FALLING_ARCS:
            if kind in slow and kind in fast and not slow[kind] > fast[kind]:
                problems.append(f"{kind}: {faster} ({fast[kind]:.3f} ns) is not faster than {slower} "
                                f"({slow[kind]:.3f} ns)")
    summary = "; ".join(kind + " " + ", ".join(f"{delays.get(kind, float('nan')):.3f}" for _, delays in means)
                        for kind in FALLING_ARCS)
    report.result("corners", problems, f"mean ns, {' / '.join(corner for corner, _ in libraries)}: {summary}")


def check_clean(paths, report):
    problems = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if STAMP.search(line):
                problems.append(f"{path}:{number}: {line.strip()[:80]}")
    report.result("clean", problems, f"no stamp, date or absolute path in {len(paths)} views")


def main():
    parser = argparse.ArgumentParser(description="hand-off views of the block against its netlist and pin rules")
    parser.add_argument("--dump", required=True, help="what the read-back session wrote")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE, slowest corner first")
    args = parser.parse_args()

    libraries = [tuple(entry.split("=", 1)) for entry in args.liberty]
    if any(len(entry) != 2 for entry in libraries):
        sys.exit("check views: --liberty takes CORNER=FILE")
    for path in [args.dump, args.netlist, args.settings, args.lef] + [path for _, path in libraries]:
        if not Path(path).is_file():
            print(f"FAIL read: no file {path}")
            print("HANDOFF VIEWS FAIL")
            sys.exit(1)
    settings = read_settings(args.settings)
    ports = read_ports(args.netlist, args.top)
    dump = read_dump(args.dump)

    report = Report()
    if not ports:
        report.result("read", [f"no ports of {args.top} in {args.netlist}"], "netlist")
    check_read(dump, libraries, report)
    if dump["macro"] is not None and ports:
        check_ports(dump, ports, settings, report)
        check_edges(dump, settings, report)
        check_layers(dump, settings, args.supply_layer, report)
    check_corners(libraries, report)
    check_clean([args.lef] + [path for _, path in libraries], report)
    if report.failed:
        print(f"HANDOFF VIEWS FAIL: {', '.join(report.failed)}")
        sys.exit(1)
    print("HANDOFF VIEWS PASS")


if __name__ == "__main__":
    main()
