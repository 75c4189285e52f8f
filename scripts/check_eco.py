#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import read_lef_macros

FLOP = re.compile(r"__s?e?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
KINDS = ("cell", "clock", "macro", "decap", "fill", "tap")


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components, pins, supply wiring and the connections of the nets that keep_net(layout, pins) asks for. The
    routing of signal nets is dropped as it streams by."""

    def __init__(self, path, keep_net):
        self.path = path
        self.keep_net = keep_net
        self.components = {}
        self.pins = {}
        self.supplies = {}
        self.nets = {}
        self.declared = {}
        self.read = dict.fromkeys(SECTIONS, 0)
        try:
            with open(path) as stream:
                self._stream(stream)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        except (ValueError, IndexError) as error:
            raise LayoutError(f"{path}: unparsed line ({error})")
        for section in SECTIONS:
            if section not in self.declared:
                raise LayoutError(f"{path} has no {section} section")
            if self.read[section] != self.declared[section]:
                raise LayoutError(f"{path}: {section} declares {self.declared[section]} records, "
                                  f"{self.read[section]} were read")

    def _stream(self, stream):
        section = None
        record = []
        routing = False
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    if section in self.declared:
                        raise LayoutError(f"{self.path} has two {section} sections")
                    if section == "NETS" and "COMPONENTS" not in self.declared:
                        raise LayoutError(f"{self.path} has its NETS ahead of its COMPONENTS")
                    self.declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if record:
                    raise LayoutError(f"{self.path}: {section} ends inside the record of {record[1]}")
                section = None
                continue
            if words[0] == "-" and record:
                raise LayoutError(f"{self.path}: the {section} record of {record[1]} has no closing ';'")

            # a net's connections stand ahead of its first '+', and nothing after it is kept
            if routing:
                if words[-1] == ";":
                    self._record(section, record + [";"])
                    record, routing = [], False
                continue
            if section == "NETS" and "+" in words:
                closed = words[-1] == ";"
                record.extend(words[:words.index("+")])
                if closed:
                    self._record(section, record + [";"])
                    record = []
                else:
                    routing = True
                continue
            record.extend(words)
            if words[-1] == ";":
                self._record(section, record)
                record = []
        if section is not None:
            raise LayoutError(f"{self.path} ends inside its {section} section")

    def _record(self, section, words):
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            raise LayoutError(f"{self.path}: unparsed {section} record '{' '.join(words[:8])}'")
        self.read[section] += 1
        name = plain(words[1])
        if section == "COMPONENTS":
            self.components[name] = self._component(words)
        elif section == "PINS":
            self.pins.setdefault(name, []).append(" ".join(words[2:]))
        elif section == "SPECIALNETS":
            # the connection list ahead of the first '+' grows with every new cell, the wiring after it must not
            wiring = words[words.index("+"):] if "+" in words else []
            self.supplies[name] = (hashlib.sha256(" ".join(wiring).encode()).hexdigest(), wiring.count("NEW"))
        else:
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                pins.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            if words[index:] != [";"]:
                raise LayoutError(f"{self.path}: unparsed connections of net {name}: "
                                  f"'{' '.join(words[index:index + 8])}'")
            if self.keep_net(self, pins):
                self.nets[name] = pins

    def _component(self, words):
        status, place = "UNPLACED", None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    text = " ".join(words[index:index + 6])
                    raise LayoutError(f"{self.path}: unparsed place of {words[1]}: '{text}'")
                status, place = word, (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        return words[2], status, place


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def read_netlist(path):
    """Instances of a flat structural netlist, {name: master}."""
    cells = {}
    modules = 0
    try:
        with open(path) as stream:
            for line in stream:
                match = INSTANCE.match(line)
                if not match:
                    continue
                if match.group(1) == "module":
                    modules += 1
                else:
                    cells[plain(match.group(2))] = match.group(1)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise LayoutError(f"{path} is not a text file")
    if modules != 1:
        raise LayoutError(f"{path} holds {modules} modules, where one flat module is expected")
    if not cells:
        raise LayoutError(f"{path} holds no instances")
    return cells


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


def stop(message):
    print(f"eco check: {message}")
    print("ECO CHECK FAIL")
    sys.exit(1)


def place_text(entry):
    if entry is None:
        return "-"
    _, status, place = entry
    return f"{status} ( {place[0]} {place[1]} ) {place[2]}" if place else status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--start-netlist")
    parser.add_argument("--eco-netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro views, for pin directions and macros")
    parser.add_argument("--limit", type=int, default=300, help="most cells that the ECO may add and move together")
    parser.add_argument("--decap", nargs="*", default=[], help="decap masters")
    parser.add_argument("--fill", nargs="*", default=[], help="fill masters")
    parser.add_argument("--tap", nargs="*", default=[], help="tap masters")
    parser.add_argument("--clock-cells", nargs="+", required=True,
                        help="name patterns of the clock-tree buffers, inverters and delay cells")
    parser.add_argument("--record", help="checksums of the inputs that the ECO was made from")
    parser.add_argument("--list", required=True, help="table of every cell added, removed, moved or resized")
    args = parser.parse_args()
    if (args.start_netlist is None) != (args.eco_netlist is None):
        parser.error("--start-netlist and --eco-netlist go together")

    started = time.time()
    try:
        lef = read_lef_macros(args.lef)
    except (OSError, AttributeError, ValueError) as error:
        stop(f"cannot read the views: {error}")
    physical = {**{m: "decap" for m in args.decap}, **{m: "fill" for m in args.fill}, **{m: "tap" for m in args.tap}}
    clock_pins = {master: {pin for pin, data in view["pins"].items() if data["use"] == "CLOCK"}
                  for master, view in lef.items()}
    outputs = {master: {pin for pin, data in view["pins"].items() if data["direction"] == "OUTPUT"}
               for master, view in lef.items()}

    def kind(name, master):
        if master in physical:
            return physical[master]
        if lef.get(master, {}).get("class", "").startswith("BLOCK"):
            return "macro"
        if CLOCK_GATE.search(master) or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.clock_cells):
            return "clock"
        return "cell"

    def flop_clock(layout, inst, pin):
        master = layout.components.get(inst, ("",))[0]
        return FLOP.search(master) is not None and pin in clock_pins.get(master, ())

    try:
        # start: every net that reaches a flip-flop clock pin, for the leaves of the clock trees
        start = Layout(args.start_def, lambda layout, pins: any(flop_clock(layout, *pin) for pin in pins))

        # ECO: the nets of the flip-flops that it added
        def new_flop(layout, inst):
            return inst not in start.components and FLOP.search(layout.components.get(inst, ("",))[0]) is not None

        eco = Layout(args.eco_def, lambda layout, pins: any(new_flop(layout, inst) for inst, _ in pins))
        netlists = (read_netlist(args.start_netlist), read_netlist(args.eco_netlist)) if args.start_netlist else None
    except LayoutError as error:
        stop(error)
    unknown = {entry[0] for layout in (start, eco) for entry in layout.components.values()} - set(lef)
    if unknown:
        stop(f"masters missing from the views: {' '.join(sorted(unknown)[:10])}")

    # cell changes by kind
    changes = []
    for name, entry in eco.components.items():
        old = start.components.get(name)
        if old is None:
            changes.append(("added", name, kind(name, entry[0]), None, entry))
            continue
        if old[0] != entry[0]:
            changes.append(("resized", name, kind(name, entry[0]), old, entry))
        if old[2] != entry[2]:
            changes.append(("moved", name, kind(name, entry[0]), old, entry))
        elif old[1] != entry[1]:
            changes.append(("status", name, kind(name, entry[0]), old, entry))
    for name in start.components.keys() - eco.components.keys():
        entry = start.components[name]
        changes.append(("removed", name, kind(name, entry[0]), entry, None))
    changes.sort(key=lambda change: (change[0], change[2], change[1]))
    counts = {(change, group): 0 for change in ("added", "removed", "moved", "resized", "status") for group in KINDS}
    for change in changes:
        counts[change[0], change[2]] += 1

    try:
        with open(args.list, "w") as table:
            table.write("change\tinstance\tkind\tstart_master\teco_master\tstart_place\teco_place\n")
            for change, name, group, old, new in changes:
                table.write(f"{change}\t{name}\t{group}\t{old[0] if old else '-'}\t{new[0] if new else '-'}\t"
                            f"{place_text(old)}\t{place_text(new)}\n")
    except OSError as error:
        stop(f"cannot write {args.list}: {error.strerror}")

    print(f"eco check: start {args.start_def} ({len(start.components)} components), "
          f"ECO {args.eco_def} ({len(eco.components)} components)")
    for group in ("decap", "fill", "tap"):
        print(f"eco check: {group} cells apart from the count: {counts['added', group]} added, "
              f"{counts['removed', group]} removed, {counts['moved', group]} moved")
    print(f"eco check: every change is listed in {args.list}")
    report = Report()

    # the start is the layout that the ECO was made from
    if args.record:
        starts = [args.start_def] + ([args.start_netlist] if args.start_netlist else [])
        try:
            recorded = {line.split()[0] for line in Path(args.record).read_text().splitlines() if line.split()}
            problems = [f"{path} is not among the inputs in {args.record}, so the ECO was made from another start"
                        for path in starts if digest(path) not in recorded]
        except OSError as error:
            problems = [f"cannot read {error.filename}: {error.strerror}"]
        report.result("start", problems, f"{len(starts)} start files against the ECO's record of its inputs")

    # cells that the ECO adds or moves
    logic = ("cell", "clock", "macro")
    added, moved, removed, resized = (sum(counts[change, group] for group in logic)
                                      for change in ("added", "moved", "removed", "resized"))
    problems = []
    if added + moved > args.limit:
        problems.append(f"{added} added and {moved} moved make {added + moved}, over the limit of {args.limit}")
    report.result("cells", problems, f"{added} added, {moved} moved, {removed} removed, {resized} resized; "
                                     f"added and moved {added + moved} (at most {args.limit})")

    held = Counter(kind(name, entry[0]) for name, entry in start.components.items())

    # macros and clock-tree cells stay as they are, though a change of status alone is no move
    for group, label in (("macro", "macros"), ("clock", "clock-tree")):
        problems = [f"{name} ({(new or old)[0]}) {change}: {place_text(old)} -> {place_text(new)}"
                    + (f", {old[0]} -> {new[0]}" if change == "resized" else "")
                    for change, name, other, old, new in changes if other == group and change != "status"]
        report.result(label, problems, f"{held[group]} in the start layout, {len(problems)} changed")

    # pins
    problems = []
    for name in sorted(start.pins.keys() | eco.pins.keys()):
        old, new = start.pins.get(name), eco.pins.get(name)
        if old is None:
            problems.append(f"{name} was added")
        elif new is None:
            problems.append(f"{name} was removed")
        elif old != new:
            problems.append(f"{name} changed: {' | '.join(old)[:120]} -> {' | '.join(new)[:120]}")
    report.result("pins", problems, f"{len(start.pins)} in the start layout, {len(problems)} changed")

    # supply wiring
    problems = []
    for name in sorted(start.supplies.keys() | eco.supplies.keys()):
        old, new = start.supplies.get(name), eco.supplies.get(name)
        if old is None or new is None:
            problems.append(f"supply net {name} is only in the {'ECO' if old is None else 'start'} layout")
        elif old != new:
            problems.append(f"the wiring of {name} differs ({old[1] + 1} segments in the start layout, "
                            f"{new[1] + 1} in the ECO)")
    report.result("power-grid", problems, f"{len(start.supplies)} supply nets, "
                                          f"{sum(s[1] + 1 for s in start.supplies.values())} segments compared")

    # new flip-flops hang on leaf buffers that the start layout already has
    leaves = set()
    for pins in start.nets.values():
        for inst, pin in pins:
            master = start.components.get(inst, ("",))[0]
            if pin in outputs.get(master, ()) and kind(inst, master) == "clock" and not CLOCK_GATE.search(master):
                leaves.add(inst)
    problems = []
    flops = sorted(name for name, entry in eco.components.items()
                   if name not in start.components and FLOP.search(entry[0]))
    net_of = {(inst, pin): net for net, pins in eco.nets.items() for inst, pin in pins}
    for flop in flops:
        master = eco.components[flop][0]
        for pin in sorted(clock_pins.get(master, ())):
            net = net_of.get((flop, pin))
            if net is None:
                problems.append(f"{flop}/{pin} is not connected")
                continue
            drivers = [(inst, other) for inst, other in eco.nets[net]
                       if (inst == "PIN" and any("DIRECTION INPUT" in shape for shape in eco.pins.get(other, ())))
                       or other in outputs.get(eco.components.get(inst, ("",))[0], ())]
            if len(drivers) != 1:
                problems.append(f"{flop}/{pin} is on net {net} with {len(drivers)} drivers")
                continue
            inst, output = drivers[0]
            if inst == "PIN":
                problems.append(f"{flop}/{pin} hangs on the port {output}, not on a clock-tree leaf buffer")
            elif inst not in leaves:
                where = "not a leaf buffer of the start layout" if inst in start.components else "a cell of the ECO"
                problems.append(f"{flop}/{pin} is driven by {inst}/{output} ({eco.components[inst][0]}), {where}")
    report.result("new-flops", problems,
                  f"{len(flops)} new flip-flops, {len(leaves)} clock-tree leaf buffers in the start layout")

    # the netlists hold the same cells as their layouts
    if netlists:
        problems = []
        for label, layout, cells in (("start", start, netlists[0]), ("ECO", eco, netlists[1])):
            placed = {name: entry[0] for name, entry in layout.components.items()}
            only_def = placed.keys() - cells.keys()
            only_netlist = cells.keys() - placed.keys()
            other = sorted(name for name in placed.keys() & cells.keys() if placed[name] != cells[name])
            for names, text in ((only_def, "in the DEF only"), (only_netlist, "in the netlist only"),
                                (other, "of another master in the netlist")):
                if names:
                    problems.append(f"{label}: {len(names)} cells {text}, such as {', '.join(sorted(names)[:3])}")
        report.result("netlists", problems, f"{len(netlists[0])} and {len(netlists[1])} instances against their DEFs")

    print(f"eco check: {time.time() - started:.0f} s")
    if report.failed:
        print(f"eco check: failed {', '.join(report.failed)}")
        print("ECO CHECK FAIL")
        sys.exit(1)
    print("ECO CHECK PASS")


if __name__ == "__main__":
    main()
