#!/usr/bin/env python3
import argparse
import json
import math
import random
import time
import re
import sys
from collections import defaultdict

# uniform patterns, then patterns whose inputs are mostly 1 and mostly 0, so that wide ANDs and ORs (carries,
# decodes) are exercised as well
PATTERN_BITS = 12288
SEGMENT_BITS = 4096
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_")
TIE_CELL = "sky130_fd_sc_hd__conb_1"
# a net whose value is this rare in the random patterns is never matched: two such functions can agree on every
# pattern and still differ
RARE_COUNT = 24
# patches of one endpoint tried in order of cost before its cone is copied: a difference seen in three patterns (a
# read at one address) fits several cheap conditions, and only the proof tells the right one
PATCH_TRIES = 40


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    in_test_cell = False
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = {"pins": {}, "sequential": False}
            cells[match.group(1)] = cell
            pin = None
            in_test_cell = False
            continue
        if cell is None:
            continue
        if text.startswith("test_cell"):
            in_test_cell = True
            continue
        if in_test_cell:
            continue
        if re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith("clock_gating_integrated_cell"):
            cell["sequential"] = True
            continue
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            pin = {"direction": None, "function": None}
            cell["pins"][match.group(1)] = pin
            continue
        if pin is None:
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
        if match:
            pin["direction"] = match.group(1)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', text)
        if match:
            pin["function"] = match.group(1)
    return cells


def compile_function(expression, inputs):
    # liberty uses ! & | ( ); a big integer holds one bit for each pattern
    code = expression.replace("!", " ~").replace("&", " & ").replace("|", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        code = re.sub(rf"\b{name}\b", f"v['{name}']", code)
    return eval(f"lambda v, mask: ({code}) & mask")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            bits = []
            for name in [n.strip().lstrip("\\") for n in names.split(",")]:
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.insts = {}
        for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            if PHYSICAL.match(match.group(1)):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    pins[pin] = net.lstrip("\\").strip()
            self.insts[match.group(2).lstrip("\\")] = (match.group(1), pins)

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            if master not in library and not master.startswith("sky130_sram"):
                raise SystemExit(f"eco: no liberty cell for {master} ({name})")
            for pin, net in pins.items():
                direction = pin_direction(library, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))


def pin_direction(library, master, pin):
    # the SRAM views give bus pins, of which only the names are needed here
    if master.startswith("sky130_sram"):
        return "output" if pin.startswith("dout") else "input"
    return library[master]["pins"].get(pin, {}).get("direction")


def register_key(name):
    return name.split("$")[0]


class Simulator:
    """Random-pattern values of every net, with registers, ports and macro outputs as shared inputs."""

    def __init__(self, netlist, library, seed_words):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << PATTERN_BITS) - 1
        self.seed_words = seed_words
        self.values = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.seed_words:
            stream = random.Random(key)
            uniform = stream.getrandbits(SEGMENT_BITS)
            mostly_one = uniform | stream.getrandbits(SEGMENT_BITS) | stream.getrandbits(SEGMENT_BITS)
            mostly_zero = stream.getrandbits(SEGMENT_BITS) & stream.getrandbits(SEGMENT_BITS) & stream.getrandbits(SEGMENT_BITS)
            self.seed_words[key] = uniform | (mostly_one << SEGMENT_BITS) | (mostly_zero << (2 * SEGMENT_BITS))
        return self.seed_words[key]

    def is_sequential(self, master):
        return master.startswith("sky130_sram") or self.library[master]["sequential"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in self.netlist.inputs:
                    self.values[current] = self.leaf("port:" + current)
                else:
                    self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.insts[name]
            if self.is_sequential(master):
                base = self.leaf("reg:" + register_key(name) + (":" + pin if pin not in ("Q", "Q_N") else ""))
                self.values[current] = (~base & self.mask) if pin == "Q_N" else base
                stack.pop()
                continue
            cell = self.library[master]
            function = cell["pins"][pin]["function"]
            if function is None:
                raise SystemExit(f"eco: {master} pin {pin} has no function ({name})")
            if function in ("1", "0"):
                self.values[current] = self.mask if function == "1" else 0
                stack.pop()
                continue
            inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function, inputs)
            operands = {p: self.values.get(pins.get(p), 0) for p in inputs}
            self.values[current] = self.functions[key](operands, self.mask)
            stack.pop()
        return self.values[net]


def parse_function(text):
    # liberty's ! & | ( ) into nested tuples
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() == "|":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() not in (None, "|", ")"):
            if peek() == "&":
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        if peek() == "(":
            take()
            inner = parse_or()
            take()
            return inner
        return ("pin", take())

    return parse_or()


class Prover:
    """Proves two nets equal by SAT, each cone cut at registers, ports and macro outputs."""

    CONE_LIMIT = 4000

    def __init__(self, library):
        self.library = library
        self.parsed = {}

    def prove_equal(self, first, second, invert=False):
        from pysat.solvers import Solver
        self.clauses = []
        self.leaves = {}
        self.count = 0
        self.size = 0
        try:
            a = self.encode(*first)
            b = self.encode(*second)
        except OverflowError:
            return False
        if invert:
            b = -b
        # the miter: a differs from b
        miter = self.new()
        self.clauses += [[-miter, a, b], [-miter, -a, -b], [miter]]
        with Solver(name="g3", bootstrap_with=self.clauses) as solver:
            return not solver.solve()

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    def constant(self, value):
        literal = self.leaf("const")
        if "const_set" not in self.leaves:
            self.leaves["const_set"] = True
            self.clauses.append([-literal])
        return -literal if value else literal

    def encode(self, netlist, extra, net):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = extra.get("driver", {}).get(current) or netlist.driver.get(current)
            if driver is None:
                if current in netlist.inputs:
                    memo[current] = self.leaf("port:" + current)
                else:
                    memo[current] = self.constant(current == "1'b1")
                stack.pop()
                continue
            name, pin = driver
            master, pins = extra["insts"][name] if name in extra.get("insts", {}) else netlist.insts[name]
            if master.startswith("sky130_sram") or self.library[master]["sequential"]:
                literal = self.leaf("reg:" + register_key(name) + (":" + pin if pin not in ("Q", "Q_N") else ""))
                memo[current] = -literal if pin == "Q_N" else literal
                stack.pop()
                continue
            function = self.library[master]["pins"][pin]["function"]
            if function in ("0", "1"):
                memo[current] = self.constant(function == "1")
                stack.pop()
                continue
            missing = [pins[p] for p in self.library[master]["pins"]
                       if self.library[master]["pins"][p]["direction"] == "input" and p in pins and pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            self.size += 1
            if self.size > self.CONE_LIMIT:
                raise OverflowError
            key = (master, pin)
            if key not in self.parsed:
                self.parsed[key] = parse_function(function)
            memo[current] = self.tseitin(self.parsed[key], {p: memo.get(pins.get(p)) for p in pins})
            stack.pop()
        return memo[net]

    def tseitin(self, node, values):
        kind = node[0]
        if kind == "pin":
            value = values.get(node[1])
            return value if value is not None else self.constant(False)
        if kind == "not":
            return -self.tseitin(node[1], values)
        inputs = [self.tseitin(term, values) for term in node[1]]
        out = self.new()
        if kind == "and":
            self.clauses += [[-out, literal] for literal in inputs] + [[out] + [-literal for literal in inputs]]
        else:
            self.clauses += [[out, -literal] for literal in inputs] + [[-out] + inputs]
        return out


def read_def_locations(path):
    locations = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and not match.group(2).startswith(("sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__fill",
                                                         "sky130_fd_sc_hd__tap")):
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--ops", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    layout = Netlist(args.layout_netlist)
    patched = Netlist(args.patched_netlist)
    layout.index(library)
    patched.index(library)

    # A tie cell of the start layout that the patched netlist keeps by name (the revision code's) is rewired first:
    # where the patched netlist loads the other output of the cell, every load of the start layout moves to it, so
    # that the change is made by wiring alone and the search below finds nothing left to patch there.
    tie_ops = []
    tie_moves = 0
    for name, (master, pins) in patched.insts.items():
        if master != TIE_CELL or name not in layout.insts or layout.insts[name][0] != master:
            continue
        loaded = {pin for pin, net in pins.items() if patched.loads.get(net)}
        if len(loaded) != 1:
            continue
        wanted = loaded.pop()
        other = "LO" if wanted == "HI" else "HI"
        layout_pins = layout.insts[name][1]
        moving = list(layout.loads.get(layout_pins.get(other), []))
        if not moving:
            continue
        target = layout_pins.get(wanted)
        if target is None:
            target = f"{args.prefix}_tie_{len(tie_ops)}"
            tie_ops.append(["net", target])
            tie_ops.append(["connect", name, wanted, target])
            layout_pins[wanted] = target
        for load, load_pin in moving:
            tie_ops.append(["disconnect", load, load_pin])
            tie_ops.append(["connect", load, load_pin, target])
            layout.insts[load][1][load_pin] = target
            tie_moves += 1
        print(f"eco: {name} moves {len(moving)} loads from {other} to {wanted}")
    if tie_moves:
        layout.index(library)
    locations = read_def_locations(args.layout_def)

    seed_words = {}
    layout_sim = Simulator(layout, library, seed_words)
    patched_sim = Simulator(patched, library, seed_words)

    def sequential(netlist, name):
        master = netlist.insts[name][0]
        return master.startswith("sky130_sram") or library[master]["sequential"]

    # registers and macros pair by name
    layout_registers = {}
    for name in layout.insts:
        if sequential(layout, name):
            layout_registers.setdefault(register_key(name), name)
    clock_pins = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}

    # endpoints whose function differs: register and macro inputs, clock-gate enables, output ports
    changed = []
    new_registers = []
    for name, (master, pins) in patched.insts.items():
        if not sequential(patched, name):
            continue
        layout_name = layout_registers.get(register_key(name))
        if layout_name is None:
            new_registers.append(name)
            continue
        layout_pins = layout.insts[layout_name][1]
        for pin, net in pins.items():
            if pin in clock_pins or pin_direction(library, master, pin) != "input":
                continue
            if pin not in layout_pins:
                raise SystemExit(f"eco: {layout_name} has no pin {pin}")
            if patched_sim.value(net) != layout_sim.value(layout_pins[pin]):
                changed.append((layout_name, pin, net))

    # Every endpoint that a new register reaches changes, even where the patterns never show it (a register read
    # through an address decode, say).
    front = [net for name in new_registers for pin, net in patched.insts[name][1].items()
             if pin_direction(library, patched.insts[name][0], pin) == "output"]
    seen = set(front)
    listed = {(name, pin) for name, pin, _ in changed}
    while front:
        net = front.pop()
        for name, pin in patched.loads.get(net, []):
            master, pins = patched.insts[name]
            if sequential(patched, name):
                layout_name = layout_registers.get(register_key(name))
                if layout_name is not None and pin not in clock_pins and (layout_name, pin) not in listed:
                    changed.append((layout_name, pin, net if pins.get(pin) == net else pins[pin]))
                    listed.add((layout_name, pin))
                continue
            for out_pin, out_net in pins.items():
                if pin_direction(library, master, out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    front.append(out_net)
    layout_port_nets = {}
    for name, (master, pins) in layout.insts.items():
        for pin, net in pins.items():
            if net in layout.outputs:
                layout_port_nets[net] = net
    for port in patched.outputs:
        if port.startswith("scan_out"):
            continue
        if patched_sim.value(port) != layout_sim.value(port):
            raise SystemExit(f"eco: output port {port} changes; only register and macro inputs are patched")

    # candidate layout nets by value, clock and scan networks left out
    layout_nets = defaultdict(list)
    for net, (name, pin) in layout.driver.items():
        master = layout.insts[name][0]
        if "clkbuf" in master or "clkinv" in master or "dlclkp" in master or net.startswith("scan_"):
            continue
        value = layout_sim.value(net)
        ones = bin(value).count("1")
        if RARE_COUNT <= ones <= PATTERN_BITS - RARE_COUNT:
            layout_nets[value].append(net)

    # a net's distance from a place: that of its nearest pin, so that a leaf of a buffer tree beats its trunk
    def distance(net, place):
        if place is None:
            return 0
        driver = layout.driver.get(net)
        points = [locations[name] for name, _ in ([driver] if driver else []) + layout.loads.get(net, [])
                  if name in locations]
        if not points:
            return 0
        return min(abs(x - place[0]) + abs(y - place[1]) for x, y in points)

    prover = Prover(library)
    proofs = {"matched": 0, "refuted": 0, "patches": 0, "patches_refuted": 0}

    # the patch: every patched net that no layout net equals is made by a copy of its cell
    ops = list(tie_ops)
    new_cells = {}
    resolved = {}
    counter = {"cell": 0, "net": 0}
    register_nets = {}

    def new_net(hint):
        counter["net"] += 1
        name = f"{args.prefix}_net_{counter['net']}"
        ops.append(["net", name])
        return name

    def resolve(net, place):
        if net in resolved:
            return resolved[net]
        driver = patched.driver.get(net)
        if driver is None:
            if net in patched.inputs:
                resolved[net] = net
                return net
            raise SystemExit(f"eco: patched net {net} has no driver")
        name, pin = driver
        master, pins = patched.insts[name]
        if sequential(patched, name):
            key = register_key(name)
            if key in layout_registers:
                layout_name = layout_registers[key]
                layout_net = layout.insts[layout_name][1].get(pin)
                if layout_net is None:
                    raise SystemExit(f"eco: {layout_name} pin {pin} drives no net in the layout")
                resolved[net] = layout_net
                return layout_net
            resolved[net] = register_nets.setdefault((name, pin), new_net(net))
            return resolved[net]
        # a signal with several equal nets (a buffer tree) is taken from the copy nearest to each user
        value = patched_sim.value(net)
        candidates = layout_nets.get(value)
        # equal values on the patterns make a candidate, and only a proof makes a match
        for candidate in sorted(candidates or [], key=lambda candidate: distance(candidate, place))[:4]:
            if prover.prove_equal((patched, {}, net), (layout, {}, candidate)):
                proofs["matched"] += 1
                return candidate
            proofs["refuted"] += 1
        counter["cell"] += 1
        cell_name = f"{args.prefix}_{counter['cell']}"
        output = new_net(net)
        resolved[net] = output
        new_cells[cell_name] = {"master": master, "source": name, "pins": {}}
        ops.append(["inst", cell_name, master])
        for cell_pin, cell_net in pins.items():
            direction = pin_direction(library, master, cell_pin)
            if direction == "output":
                target = output if cell_pin == pin else new_net(cell_net)
                if cell_pin != pin:
                    resolved[cell_net] = target
            else:
                target = resolve(cell_net, place)
            new_cells[cell_name]["pins"][cell_pin] = target
            ops.append(["connect", cell_name, cell_pin, target])
        return output

    # cells that a patched net would cost to copy, counting shared cells once for each use
    cost_memo = {}

    def cost(net):
        if net in cost_memo:
            return cost_memo[net]
        driver = patched.driver.get(net)
        if net in resolved or driver is None or sequential(patched, driver[0]) or patched_sim.value(net) in layout_nets:
            cost_memo[net] = 0
            return 0
        cost_memo[net] = 10 ** 6
        master, pins = patched.insts[driver[0]]
        total = 1 + sum(cost(n) for p, n in pins.items() if pin_direction(library, master, p) == "input")
        cost_memo[net] = min(total, 10 ** 6)
        return cost_memo[net]

    def cone(net, limit=400):
        seen = []
        front = [net]
        while front and len(seen) < limit:
            current = front.pop(0)
            if current in seen:
                continue
            seen.append(current)
            driver = patched.driver.get(current)
            if driver is None or sequential(patched, driver[0]):
                continue
            master, pins = patched.insts[driver[0]]
            front += [n for p, n in pins.items() if pin_direction(library, master, p) == "input"]
        return seen

    def add_gate(master, pins, output_pin):
        counter["cell"] += 1
        cell_name = f"{args.prefix}_{counter['cell']}"
        output = new_net(cell_name)
        new_cells[cell_name] = {"master": master, "source": "patch", "pins": dict(pins, **{output_pin: output})}
        ops.append(["inst", cell_name, master])
        for cell_pin, cell_net in new_cells[cell_name]["pins"].items():
            ops.append(["connect", cell_name, cell_pin, cell_net])
        return output

    # nets of the start layout in the fan-in of a net, nearest first
    def layout_cone(net, limit=250):
        seen = []
        front = [net]
        while front and len(seen) < limit:
            current = front.pop(0)
            if current in seen:
                continue
            seen.append(current)
            driver = layout.driver.get(current)
            if driver is None or sequential(layout, driver[0]):
                continue
            master, pins = layout.insts[driver[0]]
            front += [n for p, n in pins.items() if pin_direction(library, master, p) == "input"]
        return seen

    # a function of at most three start nets equal to a target: per pair (x, y) each quarter of the patterns
    # is 0, 1, z or not z for one more net z
    def resubstitute(target, nets, seconds=1.0):
        deadline = time.monotonic() + seconds
        signals = []
        seen = set()
        for candidate in nets:
            value = layout_sim.value(candidate)
            ones = bin(value).count("1")
            if RARE_COUNT <= ones <= PATTERN_BITS - RARE_COUNT and value not in seen:
                seen.add(value)
                signals.append((value, candidate))
        for value, candidate in signals:
            if value == target:
                return candidate, candidate, None, ["1", "1", "0", "0"]
        for i, (x, x_net) in enumerate(signals):
            if time.monotonic() > deadline:
                return None
            for y, y_net in signals[i + 1:]:
                quarters = [x & y, x & ~y & mask, ~x & y & mask, ~x & ~y & mask]
                plan = []
                for quarter in quarters:
                    part = target & quarter
                    plan.append("0" if part == 0 else "1" if part == quarter else None)
                if None not in plan:
                    return x_net, y_net, None, plan
                for z, z_net in signals:
                    choice = list(plan)
                    for k, quarter in enumerate(quarters):
                        if choice[k] is not None:
                            continue
                        part = target & quarter
                        if z & quarter == part:
                            choice[k] = "z"
                        elif ~z & quarter & mask == part:
                            choice[k] = "~z"
                        else:
                            break
                    else:
                        return x_net, y_net, z_net, choice
        return None

    inverted = {}

    def invert(net):
        if net not in inverted:
            inverted[net] = add_gate("sky130_fd_sc_hd__inv_1", {"A": net}, "Y")
        return inverted[net]

    # select(s, high, low) with constants folded; a signal is ("net", name) or ("const", 0 or 1)
    def select(guard, high, low):
        if high == low:
            return high
        if high[0] == "const" and low[0] == "const":
            return ("net", guard) if high[1] else ("net", invert(guard))
        if low == ("const", 0):
            return ("net", add_gate("sky130_fd_sc_hd__and2_1", {"A": guard, "B": high[1]}, "X"))
        if low == ("const", 1):
            return ("net", add_gate("sky130_fd_sc_hd__or2b_1", {"A": high[1], "B_N": guard}, "X"))
        if high == ("const", 0):
            return ("net", add_gate("sky130_fd_sc_hd__and2b_1", {"A_N": guard, "B": low[1]}, "X"))
        if high == ("const", 1):
            return ("net", add_gate("sky130_fd_sc_hd__or2_1", {"A": guard, "B": low[1]}, "X"))
        return ("net", add_gate("sky130_fd_sc_hd__mux2_1", {"A0": low[1], "A1": high[1], "S": guard}, "X"))

    def build_function(found):
        x_net, y_net, z_net, plan = found
        leaves = {"0": ("const", 0), "1": ("const", 1)}
        if z_net is not None:
            leaves["z"] = ("net", z_net)
            leaves["~z"] = ("net", invert(z_net)) if "~z" in plan else None
        values = [leaves[item] for item in plan]
        high = select(y_net, values[0], values[1])
        low = select(y_net, values[2], values[3])
        result = select(x_net, high, low)
        if result[0] == "const":
            raise SystemExit("eco: a patch condition came out constant")
        return result[1]

    # A changed endpoint keeps its start logic where the patched function differs from it only where some
    # condition holds, and a multiplexer or a gate on that condition patches it. The condition is made from at
    # most three start nets where it can be, else copied from the patched netlist. Otherwise the whole changed
    # cone is copied.
    mask = patched_sim.mask
    conditions = {}

    def covering_regions(net, difference):
        regions = []
        for condition in cone(net):
            guard = patched_sim.value(condition)
            for region in (guard, ~guard & mask):
                if region and not difference & ~region & mask:
                    regions.append(region)
        return sorted(set(regions), key=lambda value: bin(value).count("1"))

    # the smallest conditions are looked for in the start logic of every changed endpoint first, since one that
    # serves a whole word is often made from the cone of its top bit
    wanted = set()
    for layout_name, pin, net in changed:
        difference = layout_sim.value(layout.insts[layout_name][1][pin]) ^ patched_sim.value(net)
        wanted.update(covering_regions(net, difference)[:3])
    smallest = sorted(wanted, key=lambda value: bin(value).count("1"))[:3]
    # The union of the differences over the bits of one register word is a condition too (a saturation's overflow,
    # which synthesis may leave as no net of its own), and is looked for among the start nets as well.
    unions = defaultdict(int)
    tops = {}
    for layout_name, pin, net in changed:
        word = re.sub(r"\[\d+\]", "", register_key(layout_name))
        unions[word] |= layout_sim.value(layout.insts[layout_name][1][pin]) ^ patched_sim.value(net)
        bit = re.search(r"\[(\d+)\]", register_key(layout_name))
        if bit and (word not in tops or int(bit.group(1)) > tops[word][0]):
            tops[word] = (int(bit.group(1)), layout.insts[layout_name][1][pin])
    for word, union in sorted(unions.items()):
        if union and word in tops and union not in conditions:
            conditions[union] = resubstitute(union, layout_cone(tops[word][1], limit=400), seconds=10.0)
    budget = time.monotonic() + 90
    for layout_name, pin, net in changed:
        start_nets = layout_cone(layout.insts[layout_name][1][pin], limit=400)
        for region in smallest:
            if conditions.get(region) is None and time.monotonic() < budget:
                conditions[region] = resubstitute(region, start_nets)

    # the start layout with the new cells, for the proofs of the patched endpoints
    def with_new_cells():
        extra = {"driver": {}, "insts": {}}
        for cell_name, cell in new_cells.items():
            extra["insts"][cell_name] = (cell["master"], cell["pins"])
            for cell_pin, cell_net in cell["pins"].items():
                if pin_direction(library, cell["master"], cell_pin) == "output":
                    extra["driver"][cell_net] = (cell_name, cell_pin)
        for (register, register_pin), register_net in register_nets.items():
            extra["insts"][register] = (patched.insts[register][0], {})
            extra["driver"][register_net] = (register, register_pin)
        return extra

    # A condition that several endpoints share (the overflow of a whole word) is built once, so each endpoint
    # pays its share of it; one that is built already costs nothing more.
    differences = [layout_sim.value(layout.insts[name][1][pin]) ^ patched_sim.value(net) for name, pin, net in changed]

    def share(region, price):
        if region in built_guards:
            return 0
        users = sum(1 for difference in differences if not difference & ~region & mask)
        return price / max(1, users)

    mux_patches = 0
    built_guards = {}
    rewired = []
    for layout_name, pin, net in changed:
        cost_memo.clear()
        place = locations.get(layout_name)
        old_net = layout.insts[layout_name][1][pin]
        old = layout_sim.value(old_net)
        new = patched_sim.value(net)
        difference = old ^ new
        start_nets = layout_cone(old_net)
        sources = [("one", mask, 0), ("zero", 0, 0)]
        sources += [(candidate, patched_sim.value(candidate), None) for candidate in cone(net)]
        registers = []
        for candidate in cone(net):
            driver = patched.driver.get(candidate)
            if driver and sequential(patched, driver[0]) and register_key(driver[0]) in layout_registers:
                registers.append(resolve(candidate, place))
        for candidate in start_nets + registers:
            value = layout_sim.value(candidate)
            sources += [(("start", candidate), value, 0), (("inverted", candidate), ~value & mask, 1)]
        ranked = []
        options = [(condition, region) for condition in cone(net)
                   for region in (patched_sim.value(condition), ~patched_sim.value(condition) & mask)]
        options += [(None, region) for region, found in conditions.items() if found is not None]

        # each condition with its price: made from start nets, or copied from the patched netlist
        priced = {}
        for condition, region in options:
            if not region:
                continue
            made = None if conditions.get(region) is None else 0 if isinstance(conditions[region], str) else 3
            if condition is None:
                copied = 10 ** 6
            else:
                copied = cost(condition) + (0 if region == patched_sim.value(condition) else 1)
            entry = (made, "made", None) if made is not None and made <= copied else (copied, "copied", condition)
            if region not in priced or entry[0] < priced[region][0]:
                priced[region] = entry

        # two cheap conditions together, such as an overflow and the stage's valid bit
        cheap = [(region, entry) for region, entry in priced.items() if entry[0] <= 3]
        pairs = {}
        for i, (first, first_entry) in enumerate(cheap):
            for second, second_entry in cheap[i + 1:]:
                both = first & second
                if both and not difference & ~both & mask and both not in priced:
                    price = first_entry[0] + second_entry[0] + 1
                    if both not in pairs or price < pairs[both][0]:
                        pairs[both] = (price, "pair", (first, second))
        priced.update(pairs)

        for region, (condition_price, how, detail) in priced.items():
            if difference & ~region & mask:
                continue
            condition_price = share(region, condition_price)
            for source, value, price in sources:
                if (value & region) != (new & region):
                    continue
                if price is None:
                    price = cost(source)
                total = condition_price + price + 1
                ranked.append((total, bin(region).count("1"), len(ranked), region, how, detail, source))
        full = cost(net)
        # A difference seen in few patterns is no evidence that a condition covers it, so every patch is proved
        # before it is kept, and a refuted one is taken back before the next is tried. A patch on the start logic is
        # taken even at a little more cost, since it keeps the placed and repaired start cells.
        patched_target = None
        ranked.sort()
        for total, _, _, region, how, detail, source in ranked[:PATCH_TRIES]:
            if total > full + 2:
                break
            saved = (len(ops), dict(new_cells), dict(resolved), dict(built_guards), dict(conditions), dict(inverted),
                     dict(counter), dict(register_nets))

            def make_guard(region, how, detail):
                if how == "made":
                    if not isinstance(conditions[region], str):
                        conditions[region] = build_function(conditions[region])
                    return conditions[region]
                if how == "pair":
                    first, second = detail
                    return add_gate("sky130_fd_sc_hd__and2_1", {"A": make_guard(first, *priced[first][1:]),
                                                                "B": make_guard(second, *priced[second][1:])}, "X")
                guard = resolve(detail, place)
                return guard if region == patched_sim.value(detail) else invert(guard)

            if region not in built_guards:
                built_guards[region] = make_guard(region, how, detail)
            guard = built_guards[region]
            if source == "one":
                high = ("const", 1)
            elif source == "zero":
                high = ("const", 0)
            elif isinstance(source, tuple):
                high = ("net", source[1] if source[0] == "start" else invert(source[1]))
            else:
                high = ("net", resolve(source, place))
            patched_target = select(guard, high, ("net", old_net))[1]
            proofs["patches"] += 1
            if prover.prove_equal((patched, {}, net), (layout, with_new_cells(), patched_target)):
                mux_patches += 1
                break
            else:
                # the patch is taken back
                proofs["patches_refuted"] += 1
                length, cells, known, guards, made, inverse, count, outputs = saved
                del ops[length:]
                new_cells.clear()
                new_cells.update(cells)
                resolved.clear()
                resolved.update(known)
                built_guards.clear()
                built_guards.update(guards)
                conditions.clear()
                conditions.update(made)
                inverted.clear()
                inverted.update(inverse)
                counter.update(count)
                register_nets.clear()
                register_nets.update(outputs)
                patched_target = None
        target = patched_target if patched_target is not None else resolve(net, place)
        if patched_target is None and not prover.prove_equal((patched, {}, net), (layout, with_new_cells(), target)):
            raise SystemExit(f"eco: the copied cone of {layout_name}/{pin} is not proved equal to the patched netlist")
        ops.append(["disconnect", layout_name, pin])
        ops.append(["connect", layout_name, pin, target])
        rewired.append((layout_name, pin, target))

    # New registers take the scan twin of the patched master and keep the patched name. Each enters the scan chain
    # of the nearest placed register that shares its clock in the patched netlist, right behind it, with the same
    # scan enable net, and joins the flip-flop leaf on that clock whose tree buffer, stronger than the kit's smallest,
    # stands nearest to it, and is placed beside that buffer: on the base of run record r18, a buf_1 leaf took a new
    # register 70 um away and reached 0.56 ns against the clock limit of 0.5 ns, and a clkbuf_4 leaf whose buffer
    # stood 82 um away 151 ps at tt against sign-off's 150 ps.
    patched_clock_users = defaultdict(list)
    for name, (master, pins) in patched.insts.items():
        if sequential(patched, name) and "CLK" in pins and register_key(name) in layout_registers:
            patched_clock_users[pins["CLK"]].append(layout_registers[register_key(name)])
    chain_taken = set()
    added_registers = []
    for name in new_registers:
        master, pins = patched.insts[name]
        twin = master.replace("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf")
        if "CLK" not in pins or twin == master or twin not in library:
            raise SystemExit(f"eco: new sequential cell {name} ({master}) is not a register with a scan twin")
        peers = [peer for peer in patched_clock_users.get(pins["CLK"], []) if peer in locations]
        prefix = name.rsplit(".", 1)[0] + "."
        family = [peer for peer in peers if peer.startswith(prefix)] or peers
        if not family:
            raise SystemExit(f"eco: no placed register shares the clock of {name}")
        place = (sum(locations[p][0] for p in family) // len(family),
                 sum(locations[p][1] for p in family) // len(family))
        ops.append(["inst", name, twin])
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if pin_direction(library, master, pin) == "output":
                target = register_nets.setdefault((name, pin), new_net(net))
            else:
                target = resolve(net, place)
            ops.append(["connect", name, pin, target])
        output = register_nets.setdefault((name, "Q"), new_net(name))
        if "Q" not in pins:
            ops.append(["connect", name, "Q", output])

        # chain link: a scan register on the same clock whose output feeds exactly one scan data input
        link = None
        for peer in sorted(peers, key=lambda peer: abs(locations[peer][0] - place[0]) + abs(locations[peer][1] - place[1])):
            peer_master, peer_pins = layout.insts[peer]
            if not peer_master.startswith("sky130_fd_sc_hd__sdf") or peer in chain_taken:
                continue
            followers = [(load, pin) for load, pin in layout.loads.get(peer_pins.get("Q"), [])
                         if pin == "SCD" or layout.insts[load][0].startswith("sky130_fd_sc_hd__dlxtn")]
            if len(followers) == 1:
                link = (peer, followers[0])
                break
        if link is None:
            raise SystemExit(f"eco: no scan chain link near {name}")
        peer, (follower, follower_pin) = link
        chain_taken.add(peer)
        peer_pins = layout.insts[peer][1]
        clock_leaf = peer_pins["CLK"]
        leaves = {}
        for other in family:
            # a flip-flop's leaf; a clock gate's clock net is a branch of the tree, not a leaf
            if not re.match(r"sky130_fd_sc_hd__s?df", layout.insts[other][0]):
                continue
            leaf = layout.insts[other][1].get("CLK")
            driver = layout.driver.get(leaf)
            driver_master = layout.insts[driver[0]][0] if driver else ""
            strength = re.search(r"_(\d+)$", driver_master)
            if strength and int(strength.group(1)) > 1 and "dlclkp" not in driver_master and driver[0] in locations:
                leaves[leaf] = locations[driver[0]]
        if leaves:
            clock_leaf = min(leaves, key=lambda leaf: abs(leaves[leaf][0] - place[0]) + abs(leaves[leaf][1] - place[1]))
            place = leaves[clock_leaf]
        ops.append(["connect", name, "CLK", clock_leaf])
        ops.append(["connect", name, "SCE", peer_pins["SCE"]])
        ops.append(["connect", name, "SCD", peer_pins["Q"]])
        ops.append(["disconnect", follower, follower_pin])
        ops.append(["connect", follower, follower_pin, output])
        added_registers.append({"name": name, "master": twin, "place": place, "clock_leaf": clock_leaf,
                                "chain": f"{peer} -> {name} -> {follower}"})

    # start cells that feed nothing once the endpoints are rewired
    new_loads = defaultdict(int)
    for op in ops:
        if op[0] == "connect":
            new_loads[op[3]] += 1
    dropped = defaultdict(int)
    for layout_name, pin, _ in rewired:
        dropped[layout.insts[layout_name][1][pin]] += 1
    for register in added_registers:
        follower = register["chain"].split(" -> ")[2]
        for pin in ("SCD", "D"):
            net = layout.insts[follower][1].get(pin)
            if net is not None and ["disconnect", follower, pin] in ops:
                dropped[net] += 1
    removed = set()
    front = list(dropped)
    while front:
        net = front.pop()
        # a net that new logic reads keeps its driver, however its start loads were counted
        if net in layout.outputs or net not in layout.driver or new_loads.get(net, 0) > 0:
            continue
        remaining = len(layout.loads.get(net, [])) - dropped[net] + new_loads.get(net, 0)
        if remaining > 0:
            continue
        name, pin = layout.driver[net]
        master, pins = layout.insts[name]
        if name in removed or sequential(layout, name) or re.search(r"clkbuf|clkinv|conb|dlclkp", master) \
                or name.startswith("spare_"):
            continue
        # a cell with several outputs (a full adder) goes only when every one of them is left without a load
        others = [cell_net for cell_pin, cell_net in pins.items()
                  if cell_net != net and pin_direction(library, master, cell_pin) == "output"]
        if any(new_loads.get(other, 0) > 0 or other in layout.outputs
               or len(layout.loads.get(other, [])) - dropped[other] > 0 for other in others):
            continue
        removed.add(name)
        ops.append(["remove", name])
        for cell_pin, cell_net in pins.items():
            if pin_direction(library, master, cell_pin) == "input":
                dropped[cell_net] += 1
                front.append(cell_net)

    # placement hints: each new cell sits at the mean of the placed cells it connects to
    placed_nets = defaultdict(list)
    for layout_name, pin, target in rewired:
        placed_nets[target].append(locations[layout_name])
    hints = {}
    for register in added_registers:
        hints[register["name"]] = register["place"]
    for cell_name in new_cells:
        hints[cell_name] = None
    net_users = defaultdict(list)
    for cell_name, cell in new_cells.items():
        for net in cell["pins"].values():
            net_users[net].append(cell_name)
    for _ in range(20):
        for cell_name, cell in new_cells.items():
            points = []
            for net in cell["pins"].values():
                points += placed_nets.get(net, [])
                driver = layout.driver.get(net)
                if driver and driver[0] in locations:
                    points.append(locations[driver[0]])
                points += [hints[other] for other in net_users[net] if other != cell_name and hints.get(other)]
            if points:
                hints[cell_name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for cell_name, place in hints.items():
        if place is None:
            raise SystemExit(f"eco: no placement hint for {cell_name}")
        ops.append(["place", cell_name, str(place[0]), str(place[1])])

    with open(args.ops, "w") as stream:
        for op in ops:
            stream.write("\t".join(op) + "\n")
    summary = {
        "changed_pins": [f"{name}/{pin}" for name, pin, _ in changed],
        "new_registers": [register["name"] for register in added_registers],
        "register_links": {register["name"]: {"clock_leaf": register["clock_leaf"], "chain": register["chain"]}
                           for register in added_registers},
        "removed_cells": sorted(removed),
        "new_cells": {name: cell["master"] for name, cell in new_cells.items()},
        "cells_added": len(new_cells) + len(added_registers),
        "tie_loads_moved": tie_moves,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco: {proofs['matched']} nets matched by proof, {proofs['refuted']} candidates refuted, "
          f"{proofs['patches_refuted']} of {proofs['patches']} patches on start logic refuted and taken back")
    print(f"eco: {len(changed)} register and macro pins change, {mux_patches} of them patched on their start logic, "
          f"{len(added_registers)} new registers, {len(new_cells)} new gates, {len(removed)} start cells left without loads")


if __name__ == "__main__":
    main()
