#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_g(\d+)_(\w+)")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)\w*")
NOT_PLACED_CELLS = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_|sky130_sram_")
# cells that a scan path or clock path passes through, with the input that it comes from
THROUGH = {"A": re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdly)\w*"),
           "D": re.compile(r"sky130_fd_sc_hd__dlx\w*"),
           "A0": re.compile(r"sky130_fd_sc_hd__mux2\w*"),
           "CLK": re.compile(r"sky130_fd_sc_hd__s?dlclkp\w*")}


def fail(message):
    print(f"spares: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings, text = {}, open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"([A-Z][A-Z0-9_]*)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for key in ("SPARE_REACH", "SPARE_FLOP_CELL", "SPARE_TIE_CELL", "SPARE_LOGIC_CELLS"):
        if key not in settings:
            fail(f"{path} has no {key}")
    return settings


def read_lef(paths):
    sizes, directions, macro = {}, defaultdict(dict), None
    pin = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "MACRO":
                macro, pin = fields[1], None
            elif macro and fields[:1] == ["SIZE"] and len(fields) >= 4:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[:1] == ["PIN"]:
                pin = fields[1]
            elif macro and pin and fields[:1] == ["DIRECTION"]:
                directions[macro][pin] = fields[1]
            elif macro and fields == ["END", macro]:
                macro = None
    if not sizes:
        fail("the LEF files hold no MACRO with a SIZE")
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: cannot read the component {statement.strip()[:100]}")
        name, master = plain(fields[1]), fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) / scale if place else None,
                            "y": int(place.group(3)) / scale if place else None,
                            "orient": place.group(4) if place else None}
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(components)}")
    nets = {}
    pins_of = defaultdict(dict)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: cannot read the net {statement[:100]}")
        head = statement.split("+", 1)[0]
        name = plain(head.split()[1])
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = members
        for inst, pin in members:
            pins_of[inst][pin] = name
    if len(nets) != int(section.group(1)):
        fail(f"{path}: NETS declares {section.group(1)} and lists {len(nets)}")
    ports = {}
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no PINS section")
    for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section.group(2), re.S | re.M):
        ports[plain(name)] = direction
    if len(ports) != int(section.group(1)):
        fail(f"{path}: PINS declares {section.group(1)} and lists {len(ports)} with a direction")
    return components, nets, pins_of, ports


class Design:
    def __init__(self, path, directions):
        self.components, self.nets, self.pins_of, self.ports = read_def(path)
        self.directions = directions

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin) == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.components[inst]["master"] if inst in self.components else None
            if master is None:
                fail(f"net {net} names {inst}, which is no component")
            direction = self.directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"no LEF direction for {master}/{pin}")
            if direction == "OUTPUT":
                return (inst, pin)
        return None

    def trace(self, net, registers=None, limit=100000):
        # back through buffers, delays, lockup latches, the clock mux's function input and clock gates
        for _ in range(limit):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.components[inst]["master"]
            if registers is not None and FLOP.fullmatch(master):
                registers.append(inst)
                net = self.pins_of[inst].get("SCD")
                if net is None:
                    return None
                continue
            for source, pattern in THROUGH.items():
                if pattern.fullmatch(master) and source in self.pins_of[inst]:
                    net = self.pins_of[inst][source]
                    break
            else:
                return None
        fail(f"trace from {net} does not end within {limit} cells")


def centre(component, sizes):
    width, height = sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="layout to check")
    parser.add_argument("--start", required=True, help="floorplan DEF where the spare cells were placed")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="flow settings with the SPARE_ entries")
    parser.add_argument("--used", help="file of spare cells that a metal-only change has wired, one name a line")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of placed cells")
    parser.add_argument("--min-flops", type=int, default=24)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", help="reStructuredText table of the groups")
    parser.add_argument("--source", default="", help="what the table was made from, for its first line")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    reach = float(settings["SPARE_REACH"])
    tie_master, flop_master = settings["SPARE_TIE_CELL"], settings["SPARE_FLOP_CELL"]
    logic = settings["SPARE_LOGIC_CELLS"].split()
    sizes, directions = read_lef(arguments.lef)
    design = Design(arguments.def_path, directions)
    start = read_def(arguments.start)[0]
    used = set()
    if arguments.used:
        used = {line.strip() for line in open(arguments.used) if line.strip()}
    problems = []

    # groups and their contents
    groups = defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE.fullmatch(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    start_spares = {name for name in start if SPARE.fullmatch(name)}
    if not start_spares:
        fail(f"{arguments.start} holds no spare cell")
    missing = start_spares - set(design.components)
    if missing:
        problems.append(f"{len(missing)} spare cells of the floorplan are gone, such as {sorted(missing)[0]}")
    for name in sorted(set(design.components) - start_spares):
        if SPARE.fullmatch(name):
            problems.append(f"{name} is not a spare cell of the floorplan")
    for name in sorted(start_spares & set(design.components)):
        now, then = design.components[name], start[name]
        if (now["master"], now["x"], now["y"], now["orient"]) != (then["master"], then["x"], then["y"], then["orient"]):
            problems.append(f"{name} moved or changed from {then['master']} at ({then['x']}, {then['y']}) "
                            f"to {now['master']} at ({now['x']}, {now['y']})")
        if now["status"] != "FIXED":
            problems.append(f"{name} is {now['status']}, not FIXED")
    expected = sorted(re.sub(r"^sky130_fd_sc_hd__", "", master) for master in logic) + ["flop", "tie"]
    records = []
    for number in sorted(groups):
        members = groups[number]
        kinds = sorted(kind for kind in members if kind != "flop_ctl")
        if kinds != sorted(expected):
            problems.append(f"group {number} holds {', '.join(kinds)}, not {', '.join(sorted(expected))}")
            continue
        for kind, name in members.items():
            master = design.components[name]["master"]
            wanted = {"flop": flop_master, "flop_ctl": flop_master, "tie": tie_master}.get(kind, f"sky130_fd_sc_hd__{kind}")
            if master != wanted:
                problems.append(f"{name} is a {master}, not a {wanted}")
        tie_net = design.pins_of[members["tie"]].get("LO")
        complete = True
        flops = []
        for kind, name in sorted(members.items()):
            pins = design.pins_of[name]
            master = design.components[name]["master"]
            inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
            if name in used:
                complete = False
            elif kind == "tie":
                if "HI" in pins and len(design.nets.get(pins["HI"], [])) > 1:
                    problems.append(f"{name} drives a load from its high output")
            elif kind.startswith("flop"):
                if pins.get("D") != tie_net:
                    problems.append(f"{name}/D is not on the group's tie net")
            else:
                for pin in inputs:
                    if pins.get(pin) != tie_net:
                        problems.append(f"{name}/{pin} is not on the group's tie net")
                outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
                for pin in outputs:
                    if pin in pins and len(design.nets.get(pins[pin], [])) > 1:
                        problems.append(f"{name}/{pin} drives a load")
            if kind.startswith("flop"):
                clock = design.trace(pins.get("CLK", ""))
                reset_net = pins.get("RESET_B")
                scan_enable = design.trace(pins.get("SCE", ""))
                if clock is None:
                    problems.append(f"{name}/CLK is not driven from a clock port")
                if scan_enable != "scan_en":
                    problems.append(f"{name}/SCE is not driven from scan_en")
                if reset_net is None or design.driver(reset_net) is None:
                    problems.append(f"{name}/RESET_B is not driven")
                flops.append({"name": name, "clock": clock, "reset_net": reset_net})
        x = [centre(design.components[name], sizes)[0] for name in members.values()]
        y = [centre(design.components[name], sizes)[1] for name in members.values()]
        records.append({"group": number, "x": round(sum(x) / len(x), 1), "y": round(sum(y) / len(y), 1),
                        "cells": {kind: design.components[name]["master"] for kind, name in sorted(members.items())},
                        "complete": complete, "flops": flops,
                        "points": [centre(design.components[name], sizes) for name in members.values()]})

    # scan chains, traced back from each scan_out port
    chain_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin) if inst == "PIN" else None
            if match:
                registers = []
                source = design.trace(net, registers)
                if source != f"scan_in[{match.group(1)}]":
                    problems.append(f"chain {match.group(1)} does not trace back to scan_in[{match.group(1)}]")
                for position, register in enumerate(reversed(registers)):
                    chain_of[register] = (int(match.group(1)), position, len(registers))
    for record in records:
        for flop in record["flops"]:
            if flop["name"] not in chain_of:
                problems.append(f"{flop['name']} is on no scan chain")
            else:
                chain, position, length = chain_of[flop["name"]]
                flop["chain"] = chain
                flop["position"] = position
                flop["chain_length"] = length

    # reach of every register of the design to a complete group
    complete_groups = [record["points"] for record in records if record["complete"]]
    worst, worst_name, far = 0.0, None, 0
    registers = 0
    for name, component in design.components.items():
        if SPARE.fullmatch(name) or not FLOP.fullmatch(component["master"]) or component["x"] is None:
            continue
        registers += 1
        fx, fy = centre(component, sizes)
        nearest = min((max(math.hypot(fx - px, fy - py) for px, py in points) for points in complete_groups),
                      default=math.inf)
        if nearest > worst:
            worst, worst_name = nearest, name
        if nearest > reach:
            far += 1
    if registers == 0:
        fail(f"{arguments.def_path} holds no register")
    # the reach is the base's target; a metal-only revision that used spares reports its reach as a figure
    if far and not used:
        problems.append(f"{far} registers lie farther than {reach:g} um from every cell of each complete group, "
                        f"the farthest {worst_name} at {worst:.1f} um")

    placed = sum(1 for component in design.components.values() if not NOT_PLACED_CELLS.match(component["master"]))
    spare_cells = sum(len(group) for group in groups.values())
    spare_flops = sum(len(record["flops"]) for record in records)
    control_flops = sum(1 for record in records for flop in record["flops"] if flop["clock"] == "ctl_clk")
    share = 100.0 * spare_cells / placed
    if share > arguments.max_share:
        problems.append(f"spare cells are {share:.2f}% of the placed cells, over {arguments.max_share:g}%")
    if spare_flops < arguments.min_flops:
        problems.append(f"{spare_flops} spare flip-flops, fewer than {arguments.min_flops}")
    if control_flops == 0:
        problems.append("no spare flip-flop is on the control clock")

    summary = {"groups": len(records), "spare_cells": spare_cells, "placed_cells": placed,
               "share_pct": round(share, 3), "spare_flops": spare_flops, "control_flops": control_flops,
               "registers": registers, "worst_reach_um": round(worst, 1), "worst_reach_register": worst_name,
               "registers_out_of_reach": far,
               "used": sorted(used), "problems": problems}
    for record in records:
        del record["points"]
    with open(arguments.json, "w") as handle:
        json.dump({"summary": summary, "groups": records}, handle, indent=1)
        handle.write("\n")

    if arguments.table:
        lines = [f".. generated by scripts/check_spares.py from {arguments.source or arguments.def_path}", "",
                 ".. list-table:: Spare groups",
                 "   :header-rows: 1",
                 "   :widths: 8 18 34 40", "",
                 "   * - Group", "     - Center (um)", "     - Cells", "     - Flip-flops (clock, chain and place)"]
        for record in records:
            logic_cells = ", ".join(re.sub(r"^sky130_fd_sc_hd__", "", master)
                                    for kind, master in record["cells"].items() if not kind.startswith("flop"))
            flops = "; ".join(f"``{flop['name']}`` on {flop['clock']}, chain {flop.get('chain', '-')} at "
                              f"{flop.get('position', '-')} of {flop.get('chain_length', '-')}"
                              for flop in record["flops"])
            lines += [f"   * - {record['group']}", f"     - {record['x']:.1f}, {record['y']:.1f}",
                      f"     - {logic_cells}", f"     - {flops}"]
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"spares: {len(records)} groups, {spare_cells} cells ({share:.2f}% of {placed} placed cells), "
          f"{spare_flops} flip-flops ({control_flops} on ctl_clk), {len(used)} used; every one of {registers} "
          f"registers within {worst:.1f} um of a complete group" if not far else
          f"spares: {len(records)} groups, {len(used)} spare cells used; {far} of {registers} registers farther than "
          f"{reach:g} um from a complete group, the farthest at {worst:.1f} um")
    if problems:
        for problem in problems[:40]:
            print(f"spares: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
