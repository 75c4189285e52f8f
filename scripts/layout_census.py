#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STAGES = ("3_place", "4_cts", "5_1_grt", "5_route", "5_2_hold", "6_final")
# stages that older layouts do not have
OPTIONAL_STAGES = ("5_2_hold",)
KIT = "sky130_fd_sc_hd__"
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(KIT + r"(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)")
BUFFER_MASTERS = ("buf", "clkbuf", "inv", "clkinv", "clkinvlp", "dlygate", "dlymetal", "clkdlybuf")
CLOCK_PINS = {"flop": ("CLK", "CLK_N"), "latch": ("GATE", "GATE_N"), "clock gate": ("CLK",), "macro": ("clk0", "clk1")}
RESET_PINS = ("RESET_B", "SET_B", "RESET", "SET")
RESET_UNITS = {"u_core_reset": "core reset", "u_ctl_reset": "control reset"}
SCAN_ENABLE = "scan_en"
HIGH_FANOUT = 400
TOLERANCE_MW = 0.01
NO_ENDPOINT = "reaching no register, macro or port"
FILL_NAMES = ("FILLER_", "TAP_", "TIE_FLANK_")

# back-end names in table order
BACK_END = (
    (r"scan_lockup_\d+_\d+", "scan lockup latches", "scan_lockup"),
    (r"input\d+", "port buffers", "input"),
    (r"output\d+", "port buffers", "output"),
    (r"port_buffer\d+", "port buffers", "port_buffer"),
    (r"clkbuf_\w+", "clock trees", "clkbuf_"),
    (r"ctl_clk_delay\d+", "clock trees", "ctl_clk_delay"),
    (r"sram_clock_delay\d+", "clock trees", "sram_clock_delay"),
    (r"clock_balance_delay_\d+", "clock trees", "clock_balance_delay"),
    (r"fanout_tree\d+|fanout_tree_(repeater|logic|clone)\d+|fanout_tree_inverted_\d+(_far\d+)?(_net)?",
     "designed fanout trees", "fanout_tree"),
    (r"rebuffer\d+", "repair", "rebuffer"),
    (r"remap\d+", "repair", "remap"),
    (r"load_slew\d+", "repair", "load_slew"),
    (r"max_cap\d+", "repair", "max_cap"),
    (r"split\d+", "repair", "split"),
    (r"hold\d+", "repair", "hold"),
    (r"ANTENNA_\d+", "repair", "ANTENNA_"),
    (r"antbuf\d+", "repair", "antbuf"),
    (r".+\$_\w+__\d+", "repair", "tie cells per load"),
    (r"spare_g\d+_\w+", "spare cells", "spare_g"),
)
BACK_END_NAMES = [(re.compile(pattern), cause, prefix) for pattern, cause, prefix in BACK_END]
REPAIR_PREFIXES = [prefix for _, cause, prefix in BACK_END if cause == "repair"]
CAUSES = ("synthesis", "scan lockup latches", "port buffers", "clock trees", "designed fanout trees", "repair",
          "spare cells", "unknown prefix")
SYNTHESIS_KINDS = ("registers", "clock gates", "tie cells", "other logic")
POWER_LINES = {
    "rebuffer": "setup repair (rebuffer)",
    "remap": "logic rebuilt by setup repair (remap)",
    "load_slew": "slew and load repair (load_slew, max_cap, split)",
    "max_cap": "slew and load repair (load_slew, max_cap, split)",
    "split": "slew and load repair (load_slew, max_cap, split)",
    "hold": "hold repair (hold)",
    "input": "port buffers (input, output, port_buffer)",
    "output": "port buffers (input, output, port_buffer)",
    "port_buffer": "port buffers (input, output, port_buffer)",
    "fanout_tree": "designed fanout trees off the scan enable and reset trees",
    "ANTENNA_": "antenna diodes (ANTENNA_)",
    "antbuf": "antenna buffers (antbuf)",
    "tie cells per load": "tie cells per load (named after their load)",
}
POWER_GROUPS = {"sram": "SRAM macros", "clock": "clock network", "registers": "registers",
                "logic": "synthesis logic by unit", "back-end": "back-end cells", "spare": "spare cells",
                "fill": "fill, decap and tap"}

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO]\w+|\d+|\S)")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CONSTANT = re.compile(r"\d+'[bBhHdDoO]\w+")


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def plain(name):
    return name.replace("\\", "")


def master_kind(master):
    if master.startswith("sky130_sram_"):
        return "macro"
    if not master.startswith(KIT):
        fail(f"master {master} is neither a kit cell nor an SRAM macro")
    cell = master[len(KIT):]
    if re.match(r"(decap|fill|tapvpwrvgnd)_", cell):
        return "fill"
    if re.match(r"s?dlclkp_", cell):
        return "clock gate"
    if re.match(r"s?e?df", cell):
        return "flop"
    if re.match(r"dl[rx]", cell):
        return "latch"
    if BUFFER.match(master):
        return "buffer"
    if cell.startswith("diode_"):
        return "diode"
    if cell.startswith("conb_"):
        return "tie"
    return "logic"


def is_output(kind, pin):
    if kind == "macro":
        return pin.startswith(("dout0", "dout1"))
    return pin in CELL_OUTPUTS


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


# readers

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def open_file(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef_areas(path):
    areas, macro = {}, None
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and fields[:1] == ["SIZE"]:
            try:
                if fields[2] != "BY":
                    raise ValueError
                areas[macro] = float(fields[1]) * float(fields[3])
            except (IndexError, ValueError):
                fail(f"{path}: cannot read the size of {macro}: {line.strip()}")
        elif macro and fields == ["END", macro]:
            macro = None
    if not areas:
        fail(f"{path} has no MACRO with a SIZE")
    return areas


def read_components(path):
    components, declared, statement = {}, None, ""
    with open_file(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not match:
                    fail(f"{path}: cannot read {line.strip()}")
                declared = int(match.group(1))
                break
        if declared is None:
            fail(f"{path} has no COMPONENTS section")

        # the section comes early, so the routing below it is never read
        for line in handle:
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}"
            if text.endswith(";"):
                fields = statement.split()
                if len(fields) < 4 or fields[0] != "-":
                    fail(f"{path}: cannot read the component {statement.strip()[:120]}")
                name = plain(fields[1])
                if name in components:
                    fail(f"{path}: component {name} appears twice")
                components[name] = fields[2]
                statement = ""
        else:
            fail(f"{path}: COMPONENTS has no END")
    if statement.strip():
        fail(f"{path}: unfinished component {statement.strip()[:120]}")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


class Tokens:
    def __init__(self, path, text):
        self.path, self.text = path, text
        self.items = TOKEN.findall(text)
        self.index = 0

    def error(self, message):
        position = 0
        for number, match in enumerate(TOKEN.finditer(self.text), 1):
            position = match.end()
            if number >= self.index:
                break
        fail(f"{self.path} line {self.text.count(chr(10), 0, position) + 1}: {message}")

    def next(self):
        if self.index >= len(self.items):
            self.error("unexpected end of file")
        self.index += 1
        return self.items[self.index - 1]

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def expect(self, value):
        token = self.next()
        if token != value:
            self.error(f"expected '{value}' and found '{token}'")

    def identifier(self):
        token = self.next()
        if not IDENTIFIER.fullmatch(token):
            self.error(f"expected a name and found '{token}'")
        return token

    def number(self):
        token = self.next()
        if not token.isdigit():
            self.error(f"expected a number and found '{token}'")
        return int(token)


def declaration(tokens):
    bits = None
    if tokens.peek() == "[":
        tokens.next()
        msb = tokens.number()
        tokens.expect(":")
        lsb = tokens.number()
        tokens.expect("]")
        bits = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
    names = []
    while True:
        name = tokens.identifier()
        names += [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
        separator = tokens.next()
        if separator == ";":
            return names
        if separator != ",":
            tokens.error(f"expected ',' or ';' and found '{separator}'")


def connection(tokens):
    token = tokens.next()
    if CONSTANT.fullmatch(token):
        return None
    if not IDENTIFIER.fullmatch(token):
        tokens.error(f"cannot read the connection '{token}'")
    return token


def instance_pins(tokens, name):
    pins = {}
    tokens.expect("(")
    separator = tokens.next()
    while separator != ")":
        if separator == ",":
            separator = tokens.next()
        if separator != ".":
            tokens.error(f"expected a pin of {name} and found '{separator}'")
        pin = tokens.identifier()
        tokens.expect("(")
        if tokens.peek() == "{":
            tokens.next()
            bits = [connection(tokens)]
            while (separator := tokens.next()) == ",":
                bits.append(connection(tokens))
            if separator != "}":
                tokens.error(f"expected '}}' in pin {pin} of {name} and found '{separator}'")
            tokens.expect(")")
            connected = {f"{pin}[{len(bits) - 1 - offset}]": net for offset, net in enumerate(bits)}
        elif tokens.peek() == ")":
            tokens.next()
            connected = {}
        else:
            connected = {pin: connection(tokens)}
            tokens.expect(")")
        for key, net in connected.items():
            if key in pins:
                tokens.error(f"pin {key} of {name} is connected twice")
            if net is not None:
                pins[key] = net
        separator = tokens.next()
        if separator not in (",", ")"):
            tokens.error(f"expected ',' or ')' after pin {pin} of {name} and found '{separator}'")
    tokens.expect(";")
    return pins


def parse_netlist(path):
    text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), read_text(path))
    tokens = Tokens(path, text)
    tokens.expect("module")
    module = plain(tokens.identifier())
    tokens.expect("(")
    while tokens.next() != ")":
        pass
    tokens.expect(";")

    ports, instances = {}, {}
    while True:
        word = tokens.next()
        if word == "endmodule":
            break
        if word in ("input", "output"):
            for net in declaration(tokens):
                ports[net] = word
        elif word == "wire":
            declaration(tokens)
        elif not IDENTIFIER.fullmatch(word) or word.startswith("\\") or word in ("assign", "inout", "reg", "module"):
            tokens.error(f"cannot read a statement that starts with '{word}'")
        else:
            name = plain(tokens.identifier())
            pins = instance_pins(tokens, name)
            if name in instances:
                tokens.error(f"instance {name} appears twice")
            instances[name] = (word, pins)
    if tokens.peek() is not None:
        tokens.error(f"unexpected '{tokens.peek()}' after endmodule")
    if not instances:
        fail(f"{path} has no instances")
    return module, ports, instances


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open_file(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != columns:
            fail(f"{path}: the header is not {' '.join(columns)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path} line {number}: {len(row)} columns")
            try:
                internal, switching, leakage, total = map(float, row[2:])
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path} line {number}: total_w of {row[0]} is not the sum of its parts")
            if row[0] in rows:
                fail(f"{path}: instance {row[0]} appears twice")
            rows[row[0]] = (row[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                     "combinational_power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the power figures ({error})")


def read_macro_power(path):
    try:
        settings = tomllib.loads(read_text(path))
        return {master: float(value) for master, value in settings["power"]["macro_mw"].items()}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        fail(f"{path}: cannot read power.macro_mw ({error})")


# connectivity

class Design:
    def __init__(self, ports, instances):
        self.ports = ports
        self.master = {name: master for name, (master, _) in instances.items()}
        self.pins = {name: pins for name, (_, pins) in instances.items()}
        self.kind = {name: master_kind(master) for name, master in self.master.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, direction in ports.items():
            if direction == "input":
                self.driver[net] = ("", net)
            else:
                self.loads[net].append(("", net))
        for name, pins in self.pins.items():
            kind = self.kind[name]
            for pin, net in pins.items():
                if not is_output(kind, pin):
                    self.loads[net].append((name, pin))
                elif net in self.driver:
                    fail(f"net {net} has two drivers, {self.driver[net][0] or 'a port'} and {name}")
                else:
                    self.driver[net] = (name, pin)
            if kind == "buffer" and ("A" not in pins or set(pins) - {"A", "X", "Y"} or len(pins) > 2):
                fail(f"buffer {name} ({self.master[name]}) has the pins {', '.join(sorted(pins))}")

    def output_nets(self, name):
        kind = self.kind[name]
        return [net for pin, net in self.pins[name].items() if is_output(kind, pin)]

    def input_nets(self, name):
        kind = self.kind[name]
        return [(pin, net) for pin, net in self.pins[name].items() if not is_output(kind, pin)]

    def buffer_output(self, name):
        pins = self.pins[name]
        return pins.get("X") or pins.get("Y")

    def driver_of(self, net):
        return self.driver.get(net, (None, None))[0]


def trace_clocks(design):
    stack = [design.pins[name][pin] for name, kind in design.kind.items()
             for pin in CLOCK_PINS.get(kind, ()) if pin in design.pins[name]]
    nets, cells, others = set(), set(), set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        name = design.driver_of(net)
        if not name or design.kind[name] in ("flop", "latch", "macro"):
            continue
        cells.add(name)
        kind, pins = design.kind[name], design.pins[name]
        if kind == "buffer":
            stack.append(pins["A"])
        elif kind == "clock gate":
            stack.append(pins["CLK"])
        elif re.match(KIT + r"mux2i?_", design.master[name]):
            # the select of a clock mux is a static mode signal, so only the data inputs carry clocks
            stack += [pins[pin] for pin in ("A0", "A1") if pin in pins]
        else:
            others.add(name)
            stack += [net for _, net in design.input_nets(name)]
    return nets, cells, others


def tree_of(design, root):
    loads, buffers, depth, pins = 0, [], 0, Counter()
    stack = [(root, 0)]
    while stack:
        net, level = stack.pop()
        for name, pin in design.loads.get(net, ()):
            kind = design.kind[name] if name else "port"
            if kind == "diode":
                continue
            if kind == "buffer":
                buffers.append(name)
                output = design.buffer_output(name)
                if output:
                    stack.append((output, level + 1))
                continue
            loads += 1
            pins[pin if name else "port"] += 1
            depth = max(depth, level)
    return loads, buffers, depth, pins


def direct_sources(design, name):
    sources = set()
    for _, net in design.input_nets(name):
        driver = design.driver_of(net)
        while driver and design.kind[driver] == "buffer":
            net = design.pins[driver]["A"]
            driver = design.driver_of(net)
        if driver is not None:
            sources.add(driver or net)
    return sources


def tree_role(design, net, driver, pins):
    if not driver:
        return "scan enable" if net == SCAN_ENABLE else "input port"
    registers = ("flop", "latch")
    if sum(pins[pin] for pin in RESET_PINS) * 2 > sum(pins.values()):
        sources = {driver} if design.kind[driver] in registers else direct_sources(design, driver)
        units = {unit_of(source) for source in sources if design.kind.get(source) in registers}
        roles = sorted(RESET_UNITS[unit] for unit in units if unit in RESET_UNITS)
        return " and ".join(roles) if roles else "reset"
    if design.kind[driver] in registers:
        return "register output"
    return "logic output"


def find_trees(design, clock_nets):
    trees, clock_trees, buffers_seen = [], [], 0
    for net, (driver, pin) in design.driver.items():
        if driver and design.kind[driver] == "buffer":
            continue
        loads, buffers, depth, pins = tree_of(design, net)
        buffers_seen += len(buffers)
        role = tree_role(design, net, driver, pins)
        if loads < HIGH_FANOUT and role != "scan enable" and "reset" not in role:
            continue
        tree = {"root": f"{driver}/{pin}" if driver else f"port {net}", "net": plain(net), "loads": loads,
                "buffers": len(buffers), "levels": depth, "role": role, "pins": dict(pins.most_common(3)),
                "cells": buffers}
        (clock_trees if net in clock_nets else trees).append(tree)

    # a buffer outside every tree would sit on a loop
    floating = sum(1 for name, kind in design.kind.items()
                   if kind == "buffer" and design.pins[name]["A"] not in design.driver)
    buffer_count = sum(1 for kind in design.kind.values() if kind == "buffer")
    if buffers_seen + floating != buffer_count:
        fail(f"{buffer_count - buffers_seen - floating} buffers and inverters are in no tree")

    roles = Counter(tree["role"] for tree in trees)
    for role in ("scan enable",) + tuple(RESET_UNITS.values()):
        if not roles[role]:
            fail(f"found no {role} tree")
    trees.sort(key=lambda tree: -tree["loads"])
    clock_trees.sort(key=lambda tree: -tree["loads"])
    return trees, clock_trees


def sram_pin_buffers(design):
    paths = {}
    for macro in sorted(name for name, kind in design.kind.items() if kind == "macro"):
        cells, pins = set(), 0
        for pin, net in design.input_nets(macro):
            if pin in CLOCK_PINS["macro"]:
                continue
            pins += 1
            driver = design.driver_of(net)
            while driver and design.kind[driver] == "buffer" and driver not in cells:
                cells.add(driver)
                driver = design.driver_of(design.pins[driver]["A"])
        paths[macro] = (pins, cells)
    return paths


class Reach:
    def __init__(self, design):
        self.design = design
        kinds = ("flop", "latch", "clock gate", "macro")
        endpoints = sorted((name for name, kind in design.kind.items() if kind in kinds),
                           key=lambda name: (unit_of(name), name))
        self.endpoint_bit = {name: 1 << index for index, name in enumerate(endpoints)}
        outputs = sorted(net for net, direction in design.ports.items() if direction == "output")
        self.port_bit = {net: 1 << (len(endpoints) + index) for index, net in enumerate(outputs)}
        self.units = []
        for index, name in enumerate(endpoints):
            if not self.units or self.units[-1][0] != unit_of(name):
                self.units.append([unit_of(name), index, 0])
            self.units[-1][2] += 1
        self.masks = self.propagate()

    def propagate(self):
        design, combinational = self.design, ("buffer", "logic", "tie")
        masks, state = {}, {}
        for start, kind in design.kind.items():
            if kind not in combinational or start in masks:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    masks[name] = self.mask_of(name, masks)
                    state[name] = "done"
                    continue
                if state.get(name) == "done":
                    continue
                if state.get(name) == "open":
                    fail(f"combinational loop through {name}")
                state[name] = "open"
                stack.append((name, True))
                for net in design.output_nets(name):
                    for load, _ in design.loads.get(net, ()):
                        if load and design.kind[load] in combinational and state.get(load) != "done":
                            stack.append((load, False))
        return masks

    def mask_of(self, name, masks):
        design, value = self.design, 0
        for net in design.output_nets(name):
            for load, pin in design.loads.get(net, ()):
                if not load:
                    value |= self.port_bit[net]
                elif load in self.endpoint_bit:
                    if pin not in CLOCK_PINS.get(design.kind[load], ()):
                        value |= self.endpoint_bit[load]
                elif load in masks:
                    value |= masks[load]
        return value

    def unit(self, name):
        mask = self.masks[name]
        best, best_count = None, 0
        for unit, begin, size in self.units:
            reached = ((mask >> begin) & ((1 << size) - 1)).bit_count()
            if reached > best_count:
                best, best_count = unit, reached
        if best:
            return best
        return "ports" if mask else NO_ENDPOINT


# classification

def classify_placed(components, synthesis):
    placed = {}
    for name, master in components.items():
        if name.startswith(FILL_NAMES):
            if master_kind(master) != "fill":
                fail(f"{name} has a fill name but is a {master}")
            continue
        if master.startswith("sky130_sram_"):
            continue
        if name in synthesis:
            kind = master_kind(master)
            label = {"flop": "registers", "latch": "registers", "clock gate": "clock gates",
                     "tie": "tie cells"}.get(kind, "other logic")
            placed[name] = ("synthesis", label)
            continue
        for pattern, cause, prefix in BACK_END_NAMES:
            if pattern.fullmatch(name):
                placed[name] = (cause, prefix)
                break
        else:
            if re.fullmatch(r"_\d+_", name) or "." in name:
                fail(f"{name} has a synthesis name but is not in the synthesis netlist")
            prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name)
            if not prefix:
                fail(f"cannot find a name prefix in {name}")
            placed[name] = ("unknown prefix", prefix.group())
    return placed


def function_of(master):
    if BUFFER.match(master):
        return "inverter" if "inv" in master else "buffer"
    return re.sub(r"_\d+$", "", master)


def master_changes(placed, components, synthesis):
    changes = Counter()
    names = []
    for name, (cause, _) in placed.items():
        before, after = synthesis.get(name, (None,))[0], components[name]
        if cause != "synthesis" or before == after:
            continue
        names.append(name)
        if re.sub(r"_\d+$", "", before) == re.sub(r"_\d+$", "", after):
            changes["resized"] += 1
        elif function_of(before) == function_of(after):
            changes["other buffer or inverter"] += 1
        elif function_of(after) == function_of(before).replace(KIT, KIT + "s", 1):
            changes["scan" if before[-2:] == after[-2:] else "scan and resized"] += 1
        else:
            changes["other function"] += 1
    return names, changes


def power_line(name, kind, cause, label, context):
    if name.startswith(FILL_NAMES):
        return "fill", "fill, decap and tap cells"
    if kind == "macro":
        return "sram", "Liberty power of the macros"
    if cause == "spare cells":
        return "spare", "spare flip-flops" if kind == "flop" else "spare gates and tie cells"
    if name in context["scan"]:
        return "back-end", "scan enable tree"
    if name in context["reset"]:
        return "back-end", "reset trees"
    if kind == "clock gate":
        return "clock", "clock gates"
    if label == "clkbuf_":
        return "clock", "tree buffers and inverters (clkbuf_)"
    if label in ("ctl_clk_delay", "sram_clock_delay", "clock_balance_delay"):
        return "clock", "clock delay cells (ctl_clk_delay, sram_clock_delay, clock_balance_delay)"
    if name in context["clock muxes"]:
        return "clock", f"clock muxes ({', '.join(sorted(context['clock muxes']))})"
    if name in context["clock"]:
        return "clock", "other cells on clock nets"
    if kind in ("flop", "latch"):
        if cause == "scan lockup latches":
            return "registers", "scan lockup latches"
        return "registers", "flip-flops" if kind == "flop" else "latches"
    if name in context["sram"] and cause != "synthesis":
        return "back-end", "SRAM pin buffering"
    if cause == "synthesis":
        return "logic", context["reach"].unit(name)
    if cause == "unknown prefix":
        return "back-end", f"unknown prefix {label}"
    if label not in POWER_LINES:
        fail(f"no power line takes {name}, a {kind} named as {cause}")
    return "back-end", POWER_LINES[label]


# output

def count(value):
    return f"{value:,}"


def cells_text(value):
    return f"{value:,} cell" + ("" if value == 1 else "s")


def area(value):
    return f"{value:,.1f}"


def milliwatts(value):
    if value == 0 or abs(value) >= 0.0005:
        return f"{value:.3f}"
    return f"{value:.2g}" if abs(value) < 1e-6 else f"{value:.6f}".rstrip("0")


def literal(text):
    return f"``{text}``"


def names_as_literals(text):
    # names such as clkbuf_ would read as link targets in plain text
    text = re.sub(r"\(([^)]*)\)", lambda match: "(" + ", ".join(
        literal(name.strip()) for name in match.group(1).split(",")) + ")", text)
    return re.sub(r"^(unknown prefix )(\S+)$", lambda match: match.group(1) + literal(match.group(2)), text)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def heading(title, character):
    return [title, character * len(title), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder with the stage DEFs, 1_synth.v and 6_final.v")
    parser.add_argument("--power", required=True, help="instance power table at the typical corner")
    parser.add_argument("--power-report", required=True, help="power_report.json of the same sign-off run")
    parser.add_argument("--lef", required=True, help="merged standard cell LEF")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "corr_slice.limits.toml"),
                        help="sign-off limits that give power.macro_mw")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--json", required=True, help="the same figures as JSON")
    args = parser.parse_args()
    try:
        lines, figures = census(args)
        Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    except CensusError as error:
        sys.exit(f"layout_census: {error}")
    except OSError as error:
        sys.exit(f"layout_census: cannot write {error.filename}: {error.strerror}")


def census(args):
    global STAGES
    flow = Path(args.flow)
    STAGES = tuple(stage for stage in STAGES if stage not in OPTIONAL_STAGES or (flow / f"{stage}.def").exists())
    areas = read_lef_areas(args.lef)
    stage_names = {stage: read_components(flow / f"{stage}.def") for stage in STAGES}
    components = stage_names["6_final"]
    top, ports, instances = parse_netlist(flow / "6_final.v")
    _, _, synthesis = parse_netlist(flow / "1_synth.v")
    power = read_power(args.power)
    signoff = read_power_report(args.power_report)
    macro_mw = read_macro_power(args.limits)

    # one set of instances in DEF, netlist and power table
    for name, master in components.items():
        if name not in instances:
            fail(f"{name} is in 6_final.def and not in 6_final.v")
        if instances[name][0] != master:
            fail(f"{name} is a {master} in 6_final.def and a {instances[name][0]} in 6_final.v")
        if name not in power:
            fail(f"{name} is in 6_final.def and not in {args.power}")
        if power[name][0] != master:
            fail(f"{name} is a {master} in 6_final.def and a {power[name][0]} in {args.power}")
        if not master.startswith("sky130_sram_") and master not in areas:
            fail(f"master {master} of {name} is not in {args.lef}")
    for name in instances.keys() - components.keys():
        fail(f"{name} is in 6_final.v and not in 6_final.def")
    for name in power.keys() - components.keys():
        fail(f"{name} is in {args.power} and not in 6_final.def")

    design = Design(ports, instances)
    placed = classify_placed(components, synthesis)
    first_stage = {}
    for name, (cause, _) in placed.items():
        if cause == "synthesis" and name not in stage_names[STAGES[0]]:
            fail(f"synthesis cell {name} is not in {STAGES[0]}.def")
        if cause != "synthesis":
            first_stage[name] = next(stage for stage in STAGES if name in stage_names[stage])

    clock_nets, clock_cells, clock_others = trace_clocks(design)
    clock_users = {name for net in clock_nets for name, pin in design.loads.get(net, ())
                   if name and name not in clock_cells and design.kind[name] != "diode"
                   and pin not in CLOCK_PINS.get(design.kind[name], ())}
    trees, clock_trees = find_trees(design, clock_nets)
    sram_paths = sram_pin_buffers(design)
    reach = Reach(design)

    context = {
        "scan": {name for tree in trees if tree["role"] == "scan enable" for name in tree["cells"]},
        "reset": {name for tree in trees if "reset" in tree["role"] for name in tree["cells"]},
        "clock": clock_cells | clock_users,
        "clock muxes": {name for name in clock_cells
                        if design.kind[name] == "logic" and name not in clock_others},
        "sram": set().union(*(cells for _, cells in sram_paths.values())),
        "reach": reach,
    }

    # power lines
    lines = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(float)
    leakage, lost = 0.0, []
    for name, (_, internal, switching, leak) in power.items():
        cause, label = placed.get(name, (None, None))
        key = power_line(name, design.kind[name], cause, label, context)
        if key == ("logic", NO_ENDPOINT):
            lost.append(name)
        lines[key][0] += 1
        lines[key][1] += (internal + switching) * 1e3
        groups[key[0]] += (internal + switching + leak) * 1e3
        leakage += leak * 1e3

    macro_count = Counter(master for name, master in design.master.items() if design.kind[name] == "macro")
    missing = sorted(macro_count.keys() - macro_mw.keys())
    if missing:
        fail(f"{args.limits} gives no macro_mw for {', '.join(missing)}")
    added_mw = sum(macro_mw[master] * number for master, number in macro_count.items())
    groups["sram"] += added_mw
    table_mw = sum((internal + switching + leak) * 1e3 for _, internal, switching, leak in power.values())
    line_mw = sum(value for _, value in lines.values()) + leakage + added_mw
    if abs(table_mw + added_mw - signoff["power_mw"]) > TOLERANCE_MW:
        fail(f"the power table gives {table_mw:.3f} mW and the macros add {added_mw:.3f} mW, "
             f"which is not the sign-off total of {signoff['power_mw']:.3f} mW")
    if abs(line_mw - table_mw - added_mw) > TOLERANCE_MW:
        fail(f"the power lines add up to {line_mw:.3f} mW and not to {table_mw + added_mw:.3f} mW")
    if sum(number for number, _ in lines.values()) != len(power):
        fail("the power lines do not hold every instance once")

    # placed cells
    placed_rows = defaultdict(lambda: [0, 0.0, Counter()])
    for name, key in placed.items():
        row = placed_rows[key]
        row[0] += 1
        row[1] += areas[components[name]]
        row[2][first_stage.get(name, "synthesis")] += 1
    expected = sum(1 for name, master in components.items()
                   if not name.startswith(FILL_NAMES) and not master.startswith("sky130_sram_"))
    placed_total = sum(row[0] for row in placed_rows.values())
    if placed_total != expected:
        fail(f"the placed cell table holds {placed_total} cells and the DEF {expected}")

    facts = {"top": top, "flow": flow, "design": design, "components": components, "areas": areas,
             "placed": placed, "placed_rows": placed_rows, "trees": trees, "clock_trees": clock_trees,
             "sram_paths": sram_paths, "synthesis": synthesis, "lines": lines, "groups": groups,
             "leakage": leakage, "table_mw": table_mw, "added_mw": added_mw, "line_mw": line_mw,
             "macro_count": macro_count, "macro_mw": macro_mw, "signoff": signoff, "power": power,
             "clock_users": clock_users, "lost": lost, "units": {unit for unit, _, _ in reach.units}}
    return report(facts)


def row_order(key):
    cause, label = key
    labels = list(SYNTHESIS_KINDS) + [prefix for _, _, prefix in BACK_END]
    return CAUSES.index(cause), labels.index(label) if label in labels else len(labels), label


def report(facts):
    design, components, areas, placed = facts["design"], facts["components"], facts["areas"], facts["placed"]
    placed_rows, trees, lines = facts["placed_rows"], facts["trees"], facts["lines"]

    def cells_area(names):
        return len(names), sum(areas[components[name]] for name in names)

    def by_cause(names):
        causes = Counter("synthesis" if placed[name][0] == "synthesis" else placed[name][1] for name in names)
        return ", ".join(f"{label} {count(number)}" for label, number in causes.most_common())

    out = heading(f"Layout census of {facts['top']}", "=")
    out += [f"Figures for the routed layout in ``{facts['flow']}``, taken from its stage DEFs, its synthesis and "
            f"final netlists and its instance power table at the typical corner.", ""]

    # placed cells
    out += heading("Placed cells", "-")
    rows = []
    for key in sorted(placed_rows, key=row_order):
        number, cell_area, _ = placed_rows[key]
        cause, label = key
        rows.append([cause, label if cause == "synthesis" else literal(label + "*"), count(number), area(cell_area)])
    placed_total = sum(row[0] for row in placed_rows.values())
    placed_area = sum(row[1] for row in placed_rows.values())
    rows.append(["**total**", "", f"**{count(placed_total)}**", f"**{area(placed_area)}**"])
    out += list_table("Placed cells by cause", ["Cause", "Kind or name", "Cells", "Area (um2)"], rows,
                      [24, 32, 12, 16])
    out += ["Placed cells are the components of the final DEF less fill, decap and tap cells (``FILLER_*``, "
            "``TAP_*``, ``TIE_FLANK_*``) and the SRAM macros. A synthesis cell is one whose name is in the "
            "synthesis netlist, and areas are the LEF sizes of the masters.", ""]
    absent = [literal(prefix) for prefix in REPAIR_PREFIXES if ("repair", prefix) not in placed_rows]
    if absent:
        out += [f"No cell carries the repair prefix{'es' if len(absent) > 1 else ''} {', '.join(absent)}.", ""]
    for cause, prefix in sorted(key for key in placed_rows if key[0] == "unknown prefix"):
        names = [name for name, key in placed.items() if key == (cause, prefix)]
        masters = Counter(components[name].replace(KIT, "") for name in names)
        loads_only = sum(1 for name in names if not design.output_nets(name))
        text = (f"The prefix {literal(prefix)} is not a known one: {cells_text(len(names))} ("
                + ", ".join(f"{number} {master}" for master, number in masters.most_common()) + ")")
        if loads_only == len(names):
            text += " with no output connection, so only a load on its input net"
        elif loads_only:
            text += f", {count(loads_only)} of them with no output connection"
        out += [text + ".", ""]

    rows = []
    for key in sorted(placed_rows, key=row_order):
        if key[0] != "synthesis":
            stages = placed_rows[key][2]
            rows.append([literal(key[1])] + [count(stages[stage]) if stages[stage] else "" for stage in STAGES])
    out += list_table("Back-end cells by the first stage DEF that holds them", ["Prefix"] + list(STAGES), rows)
    out += [f"Each stage is seen only through the DEF it writes, so a cell that a stage inserts and removes again "
            f"does not show. {STAGES[0]} is the first DEF read and also holds what the floorplan inserted.", ""]

    large = [tree for tree in trees if tree["loads"] >= HIGH_FANOUT]
    tree_cells = {name for tree in large for name in tree["cells"]}
    sram_cells = set().union(*(cells for _, cells in facts["sram_paths"].values()))
    changed_names, changes = master_changes(placed, components, facts["synthesis"])
    synthesis_placed = sum(1 for cause, _ in placed.values() if cause == "synthesis")
    removed = sum(1 for name in facts["synthesis"] if name not in components)
    sram_pins = sum(pins for pins, _ in facts["sram_paths"].values())
    views = [
        (f"buffers and inverters of the {len(large)} buffer trees with at least {HIGH_FANOUT} loads",
         tree_cells, by_cause(tree_cells)),
        ("SRAM pin buffering: buffers and inverters between each macro input pin and its first other driver",
         sram_cells, f"{count(sram_pins)} pins of {len(facts['sram_paths'])} macros; {by_cause(sram_cells)}"),
        ("synthesis cells whose master changed after synthesis", changed_names,
         f"of {count(synthesis_placed)}: {count(changes['resized'])} resized, "
         f"{count(changes['other buffer or inverter'])} swapped for another kind of buffer or inverter, "
         f"{count(changes['scan'] + changes['scan and resized'])} made scan flip-flops "
         f"({count(changes['scan and resized'])} of them also resized)"
         + (f", {count(changes['other function'])} of another function" if changes["other function"] else "")),
    ]
    rows = [[label, count(cells_area(names)[0]), area(cells_area(names)[1]), detail if names else "none"]
            for label, names, detail in views]
    out += list_table("Overlapping views, not part of the sum", ["View", "Cells", "Area (um2)", "Detail"], rows,
                      [38, 10, 12, 40])
    out += [f"All synthesis cells of the layout are found by name in the synthesis netlist; another "
            f"{count(removed)} of its cells are gone from the layout. The SRAM pin paths leave out the macro clock "
            f"pins, which belong to the clock trees.", ""]

    # trees
    out += heading("High-fanout buffer trees", "-")
    rows = [[literal(tree["root"]), literal(tree["net"]), tree["role"], count(tree["loads"]), count(tree["buffers"]),
             str(tree["levels"]), ", ".join(f"{pin} {count(number)}" for pin, number in tree["pins"].items())]
            for tree in trees]
    out += list_table(f"Buffer trees with at least {HIGH_FANOUT} loads, clock trees left out",
                      ["Root", "Net", "Role", "Loads", "Buffers and inverters", "Levels", "Most frequent load pins"],
                      rows, [22, 18, 12, 8, 10, 7, 23])
    masters = ", ".join(literal(master + "*") for master in BUFFER_MASTERS)
    out += [f"A tree starts at an input port or at the output of a cell that is neither a buffer nor an inverter "
            f"({masters}) and takes in every buffer and inverter behind it, hold delay cells included. Its loads "
            f"are the other input pins and the output ports on its nets, antenna diodes left out, and its levels "
            f"are the longest chain of buffers and inverters from the root to a load. A tree that reaches a clock "
            f"pin (CLK of a flip-flop or clock gate, GATE of a latch, clk0 or clk1 of a macro) is a clock tree; the "
            f"enable pin of a clock gate is not a clock pin.", ""]
    small = [tree for tree in trees if tree["loads"] < HIGH_FANOUT]
    if small:
        out += ["Scan enable and reset trees are listed whatever their size: " + ", ".join(
            literal(tree["root"]) for tree in small) + " stay under the threshold.", ""]
    if facts["clock_trees"]:
        out += ["Clock trees left out: " + "; ".join(
            f"{literal(tree['root'])} with {count(tree['loads'])} loads behind {count(tree['buffers'])} buffers "
            f"and inverters" for tree in facts["clock_trees"]) + ".", ""]

    # power
    out += heading("Power at the typical corner", "-")
    macro_count, macro_mw = facts["macro_count"], facts["macro_mw"]
    each = "/".join(sorted({f"{macro_mw[master]:g}" for master in macro_count}))
    added_text = f"{sum(macro_count.values())} x {each} mW" if macro_count else "no SRAM macros"
    signoff, table_mw, added_mw = facts["signoff"], facts["table_mw"], facts["added_mw"]
    rows = [
        ["internal, switching and leakage power of every row of the instance table", milliwatts(table_mw)],
        [f"power that sign-off adds for the SRAM macros, {added_text}", milliwatts(added_mw)],
        ["sum", milliwatts(table_mw + added_mw)],
        ["sign-off ``power_mw``", milliwatts(signoff["power_mw"])],
    ]
    out += list_table("Instance table against the sign-off total", ["Figure", "mW"], rows, [80, 20])

    rows = []
    for group, group_name in POWER_GROUPS.items():
        keys = [key for key in lines if key[0] == group]
        keys.sort(key=lambda key: (-lines[key][1], key[1]) if group in ("logic", "back-end") else key[1])
        rows += [[group_name, literal(key[1]) if key[1] in facts["units"] else names_as_literals(key[1]),
                  count(lines[key][0]), milliwatts(lines[key][1])] for key in keys]
        if group == "sram":
            rows.append([group_name, f"added by sign-off, {added_text}", "", milliwatts(added_mw)])
    rows.append(["leakage", "leakage of every instance", count(len(facts["power"])), milliwatts(facts["leakage"])])
    rows.append(["**total**", "", f"**{count(len(facts['power']))}**", f"**{milliwatts(facts['line_mw'])}**"])
    out += list_table("Power by cause: internal and switching power on each line, leakage on a line of its own",
                      ["Group", "Line", "Cells", "mW"], rows, [22, 50, 12, 16])
    out += [f"The lines add up to the total within {TOLERANCE_MW} mW and nothing is left over. A cell on the scan "
            f"enable or a reset tree counts there whatever its name; then come the clock network, the registers, "
            f"the back-end buffers and inverters on SRAM pin paths, and last the name. Synthesis inverters on SRAM "
            f"pin paths stay with the logic of their unit.", "",
            "A synthesis logic cell goes to the unit whose registers, clock gates and macros its output reaches "
            "through combinational cells, buffers included. Each endpoint counts once, the unit with the most "
            "endpoints wins, and a tie goes to the first unit by name. The unit is the first part of the endpoint's "
            "hierarchical name. Cells that reach output ports only go to ports.", ""]

    rows = []
    pairs = (("clock network", ("clock",), "clock_power_mw"), ("registers", ("registers",), "sequential_power_mw"),
             ("synthesis logic, back-end cells, fill", ("logic", "back-end", "fill"), "combinational_power_mw"),
             ("SRAM macros with the added power", ("sram",), "macro_power_mw"))
    for label, names, figure in pairs:
        value = sum(facts["groups"][name] for name in names)
        rows.append([label, milliwatts(value), literal(figure), milliwatts(signoff[figure]),
                     f"{round(value - signoff[figure], 3) + 0.0:+.3f}"])
    out += list_table("Groups with their leakage against the sign-off split",
                      ["Census group", "mW", "Sign-off figure", "mW", "Difference"], rows, [32, 12, 28, 12, 16])

    notes = []
    zero = [key[1] for key, (_, value) in lines.items() if value == 0 and key[0] not in ("fill", "logic")]
    if zero:
        names = [names_as_literals(name) for name in sorted(zero)]
        notes.append("no internal or switching power at all on the lines "
                     + (", ".join(names[:-1]) + " and " if len(names) > 1 else "") + names[-1])
    if facts["lost"]:
        notes.append("synthesis cells that reach no register, macro or port: " + ", ".join(
            f"{literal(name)} ({design.master[name].replace(KIT, '')})" for name in sorted(facts["lost"])))
    if facts["clock_users"]:
        notes.append(f"{cells_text(len(facts['clock_users']))} that take a clock net on a pin other than a clock pin")
    if notes:
        out += ["Also found: " + "; ".join(notes) + ".", ""]

    figures = {
        "design": facts["top"],
        "placed": {
            "cells": placed_total, "area_um2": round(placed_area, 3),
            "rows": [{"cause": cause, "kind": label, "cells": number, "area_um2": round(cell_area, 3),
                      "first_stage": dict(stages)}
                     for (cause, label), (number, cell_area, stages) in sorted(placed_rows.items(),
                                                                                key=lambda item: row_order(item[0]))],
        },
        "views": {
            "high_fanout_tree_cells": dict(zip(("cells", "area_um2"), cells_area(tree_cells))),
            "sram_pin_buffering": dict(zip(("cells", "area_um2"), cells_area(sram_cells)),
                                       macros={macro: {"pins": pins, "cells": len(cells)}
                                               for macro, (pins, cells) in facts["sram_paths"].items()}),
            "changed_master": dict(zip(("cells", "area_um2"), cells_area(changed_names)), kinds=dict(changes),
                                   removed_synthesis_cells=removed),
        },
        "trees": [{key: value for key, value in tree.items() if key != "cells"} for tree in trees],
        "clock_trees": [{key: value for key, value in tree.items() if key != "cells"} for tree in facts["clock_trees"]],
        "power_mw": {
            "instance_table": table_mw, "macro_added": added_mw, "total": facts["line_mw"], "signoff": signoff,
            "leakage": facts["leakage"],
            "lines": [{"group": group, "line": label, "cells": number, "internal_switching": value}
                      for (group, label), (number, value) in sorted(lines.items())],
            "groups_with_leakage": dict(facts["groups"]),
        },
    }
    return out, figures


if __name__ == "__main__":
    main()
