#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_patch import Netlist, pin_direction, read_def_locations, read_liberty  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_(\w+)")


def fail(message):
    print(f"spare map: {message}", file=sys.stderr)
    sys.exit(1)


def evaluate(expression, values):
    code = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")
    code = re.sub(r"\b([A-Z]\w*)\b", lambda match: f"values['{match.group(1)}']", code)
    return bool(eval(code))


def truth_table(library, master, inputs):
    cell = library[master]
    output = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
    if len(output) != 1 or not cell["pins"][output[0]]["function"]:
        fail(f"{master} has no single output with a function")
    function = cell["pins"][output[0]]["function"]
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: bool(row >> index & 1) for index, pin in enumerate(inputs)}
        if evaluate(function, values):
            table |= 1 << row
    return output[0], table


class Mapper:
    # smallest networks of spare cells, of at most three cells, for a function of k inputs
    def __init__(self, library, masters):
        self.cells = []
        for master in masters:
            inputs = sorted(pin for pin, info in library[master]["pins"].items() if info["direction"] == "input")
            output, table = truth_table(library, master, inputs)
            self.cells.append((master, inputs, output, table))
        self.memo = {}

    @staticmethod
    def apply(table, sources, width):
        result = 0
        for row in range(1 << width):
            index = 0
            for position, source in enumerate(sources):
                if source >> row & 1:
                    index |= 1 << position
            if table >> index & 1:
                result |= 1 << row
        return result

    def single(self, signals, width):
        found = {}
        for master, inputs, output, table in self.cells:
            for choice in itertools.product(range(len(signals)), repeat=len(inputs)):
                value = self.apply(table, [signals[i][1] for i in choice], width)
                if value not in found:
                    found[value] = (master, [signals[i][0] for i in choice])
        return found

    def network(self, target, width):
        key = (target, width)
        if key in self.memo:
            return self.memo[key]
        full = (1 << (1 << width)) - 1
        inputs = [(("x", i), sum(1 << row for row in range(1 << width) if row >> i & 1)) for i in range(width)]
        signals = inputs + [(("c", 0), 0), (("c", 1), full)]
        first = self.single(signals, width)
        if target in first:
            master, sources = first[target]
            result = [(master, sources)]
        else:
            result = None
            level = [(value, entry) for value, entry in first.items() if value not in (0, full)]
            for value, (master, sources) in level:
                extended = signals + [(("n", 0), value)]
                second = self.single(extended, width)
                if target in second:
                    result = [(master, sources), second[target]]
                    break
            if result is None:
                for (value_a, entry_a), (value_b, entry_b) in itertools.combinations(level, 2):
                    extended = signals + [(("n", 0), value_a), (("n", 1), value_b)]
                    for master, cell_inputs, output, table in self.cells:
                        if len(cell_inputs) < 2:
                            continue
                        for choice in itertools.product(range(len(extended)), repeat=len(cell_inputs)):
                            if len({i for i in choice if i >= len(signals)}) < 2:
                                continue
                            if self.apply(table, [extended[i][1] for i in choice], width) == target:
                                result = [entry_a, entry_b, (master, [extended[i][0] for i in choice])]
                                break
                        if result:
                            break
                    if result:
                        break
        if result is None:
            fail(f"no network of three spare cells gives the function {target:#x} of {width} inputs")
        self.memo[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ops", required=True, help="edits of the functional patch, from scripts/eco_patch.py")
    parser.add_argument("--summary", required=True, help="its summary")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-logic", required=True, nargs="+", help="masters of the spare gates")
    parser.add_argument("--metal-ops", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout_netlist)
    layout.index(library)
    locations = read_def_locations(arguments.layout_def)
    summary = json.load(open(arguments.summary))
    mapper = Mapper(library, arguments.spare_logic)

    # spare cells of the layout that are still free: every input on the group's tie net, no load on the output
    groups = defaultdict(dict)
    for name, (master, pins) in layout.insts.items():
        match = SPARE.fullmatch(name)
        if match:
            groups[int(match.group(1))][name] = master
    free = {}
    tie_nets = {}
    for number, members in groups.items():
        tie = f"spare_g{number:02d}_tie"
        tie_nets[number] = layout.insts[tie][1].get("LO")
        for name, master in members.items():
            if name == tie:
                continue
            pins = layout.insts[name][1]
            tied = all(net == tie_nets[number] for pin, net in pins.items()
                       if pin_direction(library, master, pin) == "input" and pin not in ("CLK", "RESET_B", "SCD", "SCE"))
            outputs = [net for pin, net in pins.items() if pin_direction(library, master, pin) == "output"]
            loaded = any(load for net in outputs for load in layout.loads.get(net, [])
                         if not (layout.insts[load[0]][0].startswith("sky130_fd_sc_hd__sdf") and load[1] == "SCD")
                         and not layout.insts[load[0]][0].startswith("sky130_fd_sc_hd__dlxtn"))
            if tied and not loaded and name in locations:
                free[name] = (number, master)
    if not free:
        fail("the layout holds no free spare cell")

    ops = [line.rstrip("\n").split("\t") for line in open(arguments.ops) if line.strip()]
    new_cells = {}
    new_nets = set()
    passed = []
    registers = set(summary.get("new_registers", []))
    register_q = {}
    for op in ops:
        if op[0] == "net":
            new_nets.add(op[1])
        elif op[0] == "inst":
            new_cells[op[1]] = {"master": op[2], "pins": {}}
    for op in ops:
        if op[0] == "connect" and op[1] in new_cells:
            new_cells[op[1]]["pins"][op[2]] = op[3]
    for name in registers:
        register_q[new_cells[name]["pins"]["Q"]] = name
    chain_drops = set()
    for op in ops:
        if op[0] == "connect" and op[1] not in new_cells and op[2] == "SCD" and op[3] in register_q:
            chain_drops.add((op[1], op[2]))
    for op in ops:
        if op[0] in ("net", "place", "remove", "inst"):
            continue
        if op[1] in new_cells:
            continue
        if (op[1], op[2]) in chain_drops:
            continue
        passed.append(op)

    # a place for each new cell: the mean of the placed pins of its nets, refined over the new cells
    def net_points(net):
        points = []
        driver = layout.driver.get(net)
        for inst, _ in ([driver] if driver else []) + layout.loads.get(net, []):
            if inst in locations:
                points.append(locations[inst])
        for op in passed:
            if op[0] == "connect" and op[3] == net and op[1] in locations:
                points.append(locations[op[1]])
        return points

    places = {}
    for _ in range(10):
        for name, cell in new_cells.items():
            points = []
            for net in cell["pins"].values():
                points += net_points(net)
                points += [places[other] for other, other_cell in new_cells.items()
                           if other != name and other in places and net in other_cell["pins"].values()]
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in new_cells:
        if name not in places:
            fail(f"no place for {name}")

    def nearest(kind_test, place, count=1):
        ranked = sorted((math.hypot(locations[name][0] - place[0], locations[name][1] - place[1]), name)
                        for name, (number, master) in free.items() if kind_test(name, master))
        if len(ranked) < count:
            fail(f"no free spare cell for {count} of the cells near {place}")
        return [name for _, name in ranked[:count]]

    metal = []
    used = {}
    hi_nets = {}

    def tie_high(number):
        if number not in hi_nets:
            tie = f"spare_g{number:02d}_tie"
            net = layout.insts[tie][1].get("HI") or f"spare_g{number:02d}_tie_hi"
            if layout.insts[tie][1].get("HI") is None:
                metal.append(["net", net])
                metal.append(["connect", tie, "HI", net])
            hi_nets[number] = net
        return hi_nets[number]

    def take(name, purpose):
        number, master = free.pop(name)
        used[name] = {"group": number, "master": master, "for": purpose}
        return number

    # registers: spare flip-flops of the same clock domain and reset, wired at D and Q only
    def root(net, parity=0, limit=100):
        for _ in range(limit):
            driver = layout.driver.get(net)
            if driver is None:
                return net, parity
            master, pins = layout.insts[driver[0]]
            if re.search(r"__(clk)?buf_\d+$", master):
                net = pins["A"]
            elif re.search(r"__(clk)?inv_\d+$", master):
                net, parity = pins["A"], 1 - parity
            elif re.search(r"__mux2_\d+$", master) and "clock" in driver[0]:
                net = pins["A0"]
            else:
                return net, parity
        fail(f"no root behind {net}")

    for name in sorted(registers):
        cell = new_cells[name]
        if not cell["master"].startswith("sky130_fd_sc_hd__sdfrtp"):
            fail(f"new register {name} is a {cell['master']}; spare flip-flops have a reset to 0 only")
        reset_root = root(cell["pins"]["RESET_B"])
        clock = None
        for op in ops:
            if op[0] == "connect" and op[1] == name and op[2] == "CLK":
                clock = op[3]
        clock_root = root(clock)[0] if clock else None

        def matching(spare, master, reset_root=reset_root, clock_root=clock_root):
            if not master.startswith("sky130_fd_sc_hd__sdfrtp"):
                return False
            pins = layout.insts[spare][1]
            return root(pins["RESET_B"]) == reset_root and root(pins["CLK"])[0] == clock_root

        spare = nearest(matching, places[name])[0]
        take(spare, name)
        tie = tie_nets[used[spare]["group"]]
        metal.append(["disconnect", spare, "D"])
        metal.append(["connect", spare, "D", cell["pins"]["D"]])
        q_net = layout.insts[spare][1]["Q"]
        # loads of the register's output move to the spare's output net, which keeps its scan load
        for op in passed:
            if op[0] == "connect" and op[3] == cell["pins"]["Q"]:
                op[3] = q_net
        for other in new_cells.values():
            for pin, net in other["pins"].items():
                if net == cell["pins"]["Q"]:
                    other["pins"][pin] = q_net
        if tie is None:
            fail(f"{spare} has no tie net")

    # gates: each becomes a network of spare cells in one group, the nearest that holds them
    for name in sorted(n for n in new_cells if n not in registers):
        cell = new_cells[name]
        master = cell["master"]
        inputs = sorted(pin for pin in cell["pins"] if pin_direction(library, master, pin) == "input")
        output, table = truth_table(library, master, inputs)
        network = mapper.network(table, len(inputs))
        needed = defaultdict(int)
        for spare_master, _ in network:
            needed[spare_master] += 1
        best = None
        for number in groups:
            members = [spare for spare, (group, spare_master) in free.items() if group == number]
            if all(sum(1 for spare in members if free[spare][1] == spare_master) >= count
                   for spare_master, count in needed.items()):
                centre = [locations[spare] for spare in members]
                x = sum(p[0] for p in centre) / len(centre)
                y = sum(p[1] for p in centre) / len(centre)
                distance = math.hypot(x - places[name][0], y - places[name][1])
                if best is None or distance < best[0]:
                    best = (distance, number, members)
        if best is None:
            fail(f"no group holds the spare cells for {name} ({master})")
        _, number, members = best
        nodes = []
        for index, (spare_master, sources) in enumerate(network):
            spare = next(spare for spare in members if spare in free and free[spare][1] == spare_master)
            take(spare, name)
            last = index == len(network) - 1
            spare_inputs = sorted(pin for pin, info in library[spare_master]["pins"].items()
                                  if info["direction"] == "input")
            spare_output = [pin for pin, info in library[spare_master]["pins"].items()
                            if info["direction"] == "output"][0]
            net = cell["pins"][output] if last else f"{name}_spare_{index}"
            if not last:
                metal.append(["net", net])
            for pin, source in zip(spare_inputs, sources):
                kind, value = source
                if kind == "x":
                    target = cell["pins"][inputs[value]]
                elif kind == "c":
                    target = tie_nets[number] if value == 0 else tie_high(number)
                else:
                    target = nodes[value]
                if target != tie_nets[number]:
                    metal.append(["disconnect", spare, pin])
                    metal.append(["connect", spare, pin, target])
            metal.append(["connect", spare, spare_output, net])
            nodes.append(net)

    # the new nets, then the spare cells' wiring, then the start cells' rewiring
    created = [["net", net] for net in sorted(new_nets)]
    with open(arguments.metal_ops, "w") as stream:
        for op in created + metal + passed:
            stream.write("\t".join(op) + "\n")
    report = {"spare_cells_used": used, "new_cells_mapped": {name: cell["master"] for name, cell in new_cells.items()},
              "start_edits": len(passed), "free_after": len(free)}
    json.dump(report, open(arguments.report, "w"), indent=1)
    print(f"spare map: {len(new_cells)} cells of the patch ({len(registers)} registers) on {len(used)} spare cells "
          f"in {len({entry['group'] for entry in used.values()})} groups, {len(passed)} edits of start cells")


if __name__ == "__main__":
    main()
