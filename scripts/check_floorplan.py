#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import ROW_HEIGHT, SITE_WIDTH, Def, is_scan_flop, number, read_lef_macros, read_settings

CHECKS = ["utilization", "aspect", "keepouts", "pins", "macros", "scan", "layers"]
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.005
GRID = 0.001

# single-input buffers and inverters of the kit that the scan tracer passes through, as (cells, output pin, inverting)
PASS_CELLS = [
    (r"buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probec?_p|lpflow_clkbufkapwr|lpflow_lsbuf\w*",
     "X", False),
    (r"inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr", "Y", True),
]
PASS_CELL_PATTERNS = [(re.compile(rf"sky130_fd_sc_hd__(?:{cells})_\d+$"), output, inverting)
                      for cells, output, inverting in PASS_CELLS]


def pass_cell(master):
    for pattern, output, inverting in PASS_CELL_PATTERNS:
        if pattern.match(master):
            return output, inverting
    return None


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


def on_grid(value, step):
    return abs(value / step - round(value / step)) < GRID


def box(component, lef):
    master = lef[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(a, b):
    """Edge-to-edge distance of two boxes, 0 where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def core_box(design):
    if not design.rows:
        return None
    x0 = min(r["x"] for r in design.rows)
    y0 = min(r["y"] for r in design.rows)
    x1 = max(r["x"] + r["count"] * r["step"] for r in design.rows)
    y1 = max(r["y"] for r in design.rows) + ROW_HEIGHT
    return (x0, y0, x1, y1)


def macro_components(design, lef):
    return {name: c for name, c in design.components.items()
            if lef.get(c["master"], {}).get("class", "").startswith("BLOCK")}


def cell_area(design, lef):
    total = 0.0
    for component in design.components.values():
        master = lef.get(component["master"])
        if master is None or master["class"].startswith("BLOCK"):
            continue
        if master["class"] in ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST") or "fill" in component["master"]:
            continue
        total += master["width"] * master["height"]
    return total


def utilization(design, lef):
    core = core_box(design)
    macros = macro_components(design, lef)
    macro_area = sum(lef[c["master"]]["width"] * lef[c["master"]]["height"] for c in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100 * (cell_area(design, lef) + macro_area) / core_area, core, core_area


def placed_cells(design, lef):
    return any(c["status"] == "PLACED" for c in design.components.values()
               if not lef[c["master"]]["class"].startswith("BLOCK") and lef[c["master"]]["class"] != "CORE WELLTAP")


def check_utilization(design, lef, settings, floorplan, report):
    target = number(settings, "CORE_UTILIZATION")
    problems = []
    if core_box(design) is None:
        report.result("utilization", ["the DEF has no rows"], "no core")
        return
    now, core, core_area = utilization(design, lef)

    # the start is the floorplan with every flip-flop swapped to scan, before placement adds cells
    start = now
    if placed_cells(design, lef):
        if floorplan is None:
            problems.append("a placed DEF needs the floorplan's DEF (--floorplan-def) for the start utilization")
        else:
            start, start_core, _ = utilization(floorplan, lef)
            if any(abs(a - b) > GRID for a, b in zip(start_core, core)):
                problems.append(f"core {core} differs from the floorplan's {start_core}")
    # With the outline frozen (CORE_SITES and CORE_ROWS set), the RTL may shrink after the freeze but must not
    # outgrow the plan's density: the start may then fall below the target, never rise above it.
    frozen = "CORE_SITES" in settings and "CORE_ROWS" in settings
    if start > target + UTILIZATION_TOLERANCE or (not frozen and start < target - UTILIZATION_TOLERANCE):
        problems.append(f"start utilization {start:.2f}% is not within {UTILIZATION_TOLERANCE} of {target}%"
                        + (" or below it (outline frozen)" if frozen else ""))
    bound = f"at most {target + UTILIZATION_TOLERANCE}%, outline frozen" if frozen \
        else f"target {target}% +- {UTILIZATION_TOLERANCE}"
    report.result("utilization", problems,
                  f"start {start:.2f}% ({bound}), now {now:.2f}% "
                  f"with the cells that placement added, core {core_area / 1e6:.3f} mm2")


def check_aspect(design, settings, report):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    target = number(settings, "ASPECT_RATIO")
    problems = []
    if abs(aspect / target - 1) > ASPECT_TOLERANCE:
        problems.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um has an aspect of {aspect:.4f}")
    report.result("aspect", problems, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.4f}:1 (target {target}:1 +- 0.5%)")


def columns_of(macros, lef):
    """North and south macros paired by the columns they share, west to east."""
    boxes = {name: box(c, lef) for name, c in macros.items()}
    middle = (min(b[1] for b in boxes.values()) + max(b[3] for b in boxes.values())) / 2
    north = sorted((n for n, b in boxes.items() if (b[1] + b[3]) / 2 > middle), key=lambda n: boxes[n][0])
    south = sorted((n for n, b in boxes.items() if (b[1] + b[3]) / 2 <= middle), key=lambda n: boxes[n][0])
    return boxes, north, south


def check_keepouts(design, lef, settings, report):
    halo = number(settings, "MACRO_HALO")
    min_row = number(settings, "MIN_ROW_WIDTH")
    macros = macro_components(design, lef)
    boxes, north, south = columns_of(macros, lef)
    problems = []
    for name, component in macros.items():
        if component["halo"] is None or min(component["halo"]) < halo - GRID:
            problems.append(f"{name} has halo {component['halo']}, under {halo} um")

    # no cell inside a macro's halo
    for name, component in design.components.items():
        master = lef.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        for macro, b in boxes.items():
            grown = (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
            if cell[0] < grown[2] - GRID and cell[2] > grown[0] + GRID and cell[1] < grown[3] - GRID and cell[3] > grown[1] + GRID:
                problems.append(f"cell {name} lies within the halo of {macro}")

    # rows too short for a tap
    for row in design.rows:
        width = row["count"] * row["step"]
        if width < min_row - GRID:
            problems.append(f"row at ({row['x']}, {row['y']}) is {width:.2f} um wide, under {min_row} um")

    # soft blockages at both mouths of every channel
    core = core_box(design)
    soft = [b["rect"] for b in design.blockages if b["kind"] == "placement" and b["soft"]]
    channels = []
    for top in north:
        for bottom in south:
            t, b = boxes[top], boxes[bottom]
            x0, x1 = max(t[0], b[0]), min(t[2], b[2])
            if x1 - x0 > 1:
                channels.append((f"channel between {bottom} and {top}", x0, x1, b[3], t[1]))
    for name in north:
        channels.append((f"channel north of {name}", boxes[name][0], boxes[name][2], boxes[name][3], core[3]))
    for name in south:
        channels.append((f"channel south of {name}", boxes[name][0], boxes[name][2], core[1], boxes[name][1]))
    for label, x0, x1, y0, y1 in channels:
        for end, x in (("west", x0), ("east", x1)):
            covered = any(r[0] - GRID <= x <= r[2] + GRID and r[1] < y1 and r[3] > y0 and r[3] - r[1] >= (y1 - y0) - 2 * halo - 1
                          for r in soft)
            if not covered:
                problems.append(f"{label} has no soft placement blockage at its {end} mouth")
    report.result("keepouts", problems,
                  f"{len(macros)} macros with halos of {halo} um, {len(soft)} soft blockages over "
                  f"{len(channels)} channels, rows at least {min_row} um wide")


def check_pins(design, settings, report):
    x0, y0, x1, y1 = design.die
    west = settings["WEST_PINS"].split()
    east = settings["EAST_PINS"].split()
    layers = set(settings["PIN_SIDE_LAYERS"].split())
    problems = []
    counts = {"west": 0, "east": 0}
    for name, shapes in design.pins.items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            reach = max((max(abs(l[1]), abs(l[2]), abs(l[3]), abs(l[4])) for l in pin["layers"]), default=0) + GRID
            if abs(pin["x"] - x0) <= reach:
                side = "west"
            elif abs(pin["x"] - x1) <= reach:
                side = "east"
            elif abs(pin["y"] - y0) <= reach:
                side = "south"
            elif abs(pin["y"] - y1) <= reach:
                side = "north"
            else:
                problems.append(f"{name} at ({pin['x']}, {pin['y']}) is not on the die edge")
                continue
            wanted = "west" if any(fnmatch.fnmatchcase(name, p) for p in west) else \
                     "east" if any(fnmatch.fnmatchcase(name, p) for p in east) else None
            if wanted is None:
                problems.append(f"{name} is in neither WEST_PINS nor EAST_PINS")
            elif side != wanted:
                problems.append(f"{name} at ({pin['x']}, {pin['y']}) is on the {side} edge, not the {wanted} edge")
            else:
                counts[side] += 1
            for layer in {l[0] for l in pin["layers"]} - layers:
                problems.append(f"{name} has a shape on {layer}, outside {sorted(layers)}")
    report.result("pins", problems, f"{counts['west']} pins on the west edge, {counts['east']} on the east edge, "
                                    f"on {', '.join(sorted(layers))}")


def check_macros(design, lef, settings, report):
    macros = macro_components(design, lef)
    boxes, north, south = columns_of(macros, lef)
    core = core_box(design)
    x0, y0, x1, y1 = design.die
    min_channel = number(settings, "MIN_CHANNEL")
    center = number(settings, "CENTER_CHANNEL")
    problems = []
    for name, component in macros.items():
        b = boxes[name]
        wanted = "N" if name in north else "FS"
        if component["orient"] != wanted:
            problems.append(f"{name} in the {'north' if wanted == 'N' else 'south'} row is {component['orient']}, not {wanted}")
        if component["status"] not in ("FIXED", "PLACED"):
            problems.append(f"{name} is not placed")
        if not (on_grid(b[0] - core[0], SITE_WIDTH) and on_grid(b[1] - core[1], ROW_HEIGHT)):
            problems.append(f"{name} at ({b[0]}, {b[1]}) is off the placement grid")
        if b[0] < x0 or b[1] < y0 or b[2] > x1 or b[3] > y1:
            problems.append(f"{name} leaves the die")
        outer = min(b[1] - core[1], core[3] - b[3])
        if outer < min_channel - GRID:
            problems.append(f"{name} is {outer:.2f} um from the long edge, under {min_channel} um")
    names = sorted(macros)
    narrowest = None
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            narrowest = distance if narrowest is None else min(narrowest, distance)
            if distance < min_channel - GRID:
                problems.append(f"{a} and {b} are {distance:.2f} um apart, under {min_channel} um")

    # columns in data-flow order, with the center channel
    order = settings["MACRO_COLUMNS"].split()
    stems_north = [entry.split(":")[0] for entry in order]
    stems_south = [entry.split(":")[1] for entry in order]
    for row, found, stems in (("north", north, stems_north), ("south", south, stems_south)):
        got = [re.split(r"[./]", name)[0] for name in found]
        if got != stems:
            problems.append(f"{row} row west to east is {got}, not {stems}")
    centers = []
    for top, bottom in zip(north, south):
        channel = boxes[top][1] - boxes[bottom][3]
        centers.append(channel)
        if channel < center - GRID:
            problems.append(f"center channel between {bottom} and {top} is {channel:.2f} um, under {center} um")
    report.result("macros", problems,
                  f"{len(north)} north (R0) and {len(south)} south (MX) macros, at least {narrowest or 0:.1f} um apart, "
                  f"center channels from {min(centers, default=0):.1f} um")


def check_scan(design, settings, report):
    chain_count = int(number(settings, "SCAN_CHAINS"))
    # the repairs may size a lockup latch, so any drive strength of the cell counts
    lockup = re.sub(r"_\d+$", "", settings["LOCKUP_CELL"])
    problems = []
    pins_of = {}
    for net, data in design.nets.items():
        for inst, pin in data["pins"]:
            pins_of.setdefault(inst, {})[pin] = net
    port_net = {}
    for net, data in design.nets.items():
        for inst, pin in data["pins"]:
            if inst == "PIN":
                port_net[pin] = net

    flops = {name for name, c in design.components.items() if is_scan_flop(c["master"])}
    plain = [name for name, c in design.components.items()
             if re.match(r"sky130_fd_sc_hd__e?df", c["master"])]
    for name in plain[:5]:
        problems.append(f"{name} ({design.components[name]['master']}) is not a scan flip-flop")
    if len(plain) > 5:
        problems.append(f"... {len(plain)} flip-flops without scan in all")

    def successors(net):
        """Scan inputs, lockups and scan outputs that a net reaches through buffers and inverters, and the
        buffers on the way with no output net."""
        found = []
        dead_ends = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets[current]["pins"]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                master = design.components[inst]["master"]
                if pin == "SCD" and inst in flops:
                    found.append(("flop", inst, inversions))
                elif re.sub(r"_\d+$", "", master) == lockup and pin == "D":
                    found.append(("lockup", inst, inversions))
                elif pin == "A" and (through := pass_cell(master)):
                    output, inverting = through

                    # antenna load buffers have no output net, so they end the search without a scan input
                    if output not in pins_of[inst]:
                        dead_ends.append(f"{inst} ({master})")
                        continue
                    todo.append((pins_of[inst][output], inversions + inverting))
        return found, dead_ends

    on_chain = {}
    lengths = []
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if start not in port_net:
            problems.append(f"{start} has no net")
            continue
        net = port_net[start]
        count = 0
        lockups = 0
        inversions = 0
        while True:
            found, dead_ends = successors(net)
            if len(found) != 1:
                cut = f" and stops at buffers with no output net: {', '.join(dead_ends[:4])}" if dead_ends and not found else ""
                problems.append(f"chain {chain}: after {count} registers the net {net} reaches {len(found)} scan inputs "
                                f"{[f[1] for f in found][:4]}{cut}")
                break
            kind, name, flips = found[0]
            inversions += flips
            if kind == "port":
                if name != end:
                    problems.append(f"chain {chain} from {start} ends at {name}")
                break
            if kind == "lockup":
                lockups += 1
                net = pins_of[name]["Q"]
                continue
            if name in on_chain:
                problems.append(f"{name} is on chains {on_chain[name]} and {chain}")
                break
            on_chain[name] = chain
            count += 1
            net = pins_of[name].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {name} has no Q net")
                break
        lengths.append((chain, count, lockups, inversions))
    missing = flops - set(on_chain)
    for name in sorted(missing)[:5]:
        problems.append(f"{name} is on no chain")
    if len(missing) > 5:
        problems.append(f"... {len(missing)} scan flip-flops on no chain in all")
    sizes = ", ".join(f"{c}: {n}" + (f" ({l} lockup)" if l else "") + (f" ({i} inversions)" if i else "")
                      for c, n, l, i in lengths)
    report.result("scan", problems, f"{len(on_chain)} of {len(flops)} scan flip-flops on {chain_count} chains [{sizes}]")


def check_layers(design, settings, report):
    problems = []
    signal = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    if signal != ("met1", "met4"):
        problems.append(f"signal routing is set to {signal[0]}..{signal[1]}, not met1..met4")
    power_layers = set(settings["POWER_LAYERS"].split())
    if "met5" not in power_layers:
        problems.append("met5 is not among POWER_LAYERS")
    supplies = {settings["POWER_NET"], settings["GROUND_NET"]}
    for net, data in design.special_nets.items():
        if net not in supplies:
            problems.append(f"special net {net} is not a supply")
        for layer in data["wires"] - power_layers:
            problems.append(f"supply {net} has wires on {layer}, outside {sorted(power_layers)}")
    for net in supplies - set(design.special_nets):
        problems.append(f"supply {net} has no wires")
    routed = 0
    for net, data in design.nets.items():
        if data["layers"]:
            routed += 1
        if "met5" in data["layers"]:
            problems.append(f"signal net {net} is routed on met5")
    for name, shapes in design.pins.items():
        for pin in shapes:
            if pin["use"] not in ("POWER", "GROUND") and any(l[0] == "met5" for l in pin["layers"]):
                problems.append(f"signal pin {name} is on met5")
    note = f"{routed} signal nets with wires" if routed else "no signal wires in this DEF yet"
    report.result("layers", problems, f"signals {signal[0]}..{signal[1]}, supplies on {', '.join(sorted(power_layers))}, {note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-def", help="the floorplan stage's DEF, for the start utilization of a placed DEF")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    args = parser.parse_args()

    checks = CHECKS if not args.only else args.only.split(",")
    unknown = set(checks) - set(CHECKS)
    if unknown:
        sys.exit(f"check_floorplan: unknown checks {sorted(unknown)}")
    settings = read_settings(args.settings)
    lef = read_lef_macros(args.lef)
    design = Def(args.def_file)
    floorplan = Def(args.floorplan_def) if args.floorplan_def and "utilization" in checks else None
    missing = {c["master"] for d in (design, floorplan) if d for c in d.components.values()} - set(lef)
    if missing:
        sys.exit(f"check_floorplan: masters missing from the LEF files: {sorted(missing)[:10]}")

    report = Report()
    for check in checks:
        if check == "utilization":
            check_utilization(design, lef, settings, floorplan, report)
        elif check == "aspect":
            check_aspect(design, settings, report)
        elif check == "keepouts":
            check_keepouts(design, lef, settings, report)
        elif check == "pins":
            check_pins(design, settings, report)
        elif check == "macros":
            check_macros(design, lef, settings, report)
        elif check == "scan":
            check_scan(design, settings, report)
        elif check == "layers":
            check_layers(design, settings, report)
    if report.failed:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(report.failed)}")
        sys.exit(1)
    print(f"FLOORPLAN CHECK PASSED: {', '.join(checks)}")


if __name__ == "__main__":
    main()
