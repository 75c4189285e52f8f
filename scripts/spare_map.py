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
# um (Manhattan) from its driver beyond which a new load goes on a spare buffer, as in the other ECOs
BRANCH_REACH = 150
# spare cells in series ahead of a new register fed straight from another register
HOLD_DELAY_CELLS = 3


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

    def networks(self, target, width, limit=12):
        # every single cell that gives the function, else two-cell networks of distinct contents, else the smallest
        key = ("all", target, width)
        if key in self.memo:
            return self.memo[key]
        full = (1 << (1 << width)) - 1
        inputs = [(("x", i), sum(1 << row for row in range(1 << width) if row >> i & 1)) for i in range(width)]
        signals = inputs + [(("c", 0), 0), (("c", 1), full)]
        found = []
        seen = set()
        for master, cell_inputs, output, table in self.cells:
            for choice in itertools.product(range(len(signals)), repeat=len(cell_inputs)):
                if self.apply(table, [signals[i][1] for i in choice], width) == target and master not in seen:
                    seen.add(master)
                    found.append([(master, [signals[i][0] for i in choice])])
        first = self.single(signals, width)
        level = [(value, entry) for value, entry in first.items() if value not in (0, full)]
        for value, (master, sources) in level:
            if len(found) >= limit:
                break
            extended = signals + [(("n", 0), value)]
            for second_master, cell_inputs, output, table in self.cells:
                contents = tuple(sorted((master, second_master)))
                if contents in seen:
                    continue
                for choice in itertools.product(range(len(extended)), repeat=len(cell_inputs)):
                    if len(extended) - 1 not in choice:
                        continue
                    if self.apply(table, [extended[i][1] for i in choice], width) == target:
                        seen.add(contents)
                        found.append([(master, sources), (second_master, [extended[i][0] for i in choice])])
                        break
        if not found:
            found.append(self.network(target, width))
        self.memo[key] = found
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

    endpoint_nets = {op[3] for op in passed if op[0] == "connect" and op[1] in locations}

    # A cell that drives an endpoint of the start layout sits by it, since the old logic there is the critical
    # input. A register's clock, reset and scan pins say nothing of its place: its spare brings its own.
    places = {}
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            if net in endpoint_nets and pin_direction(library, cell["master"], pin) == "output":
                points = [locations[op[1]] for op in passed if op[0] == "connect" and op[3] == net and op[1] in locations]
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    fixed = set(places)
    for _ in range(10):
        for name, cell in new_cells.items():
            if name in fixed:
                continue
            points = []
            for pin, net in cell["pins"].items():
                if name in registers and pin in ("CLK", "RESET_B", "SCE", "SCD"):
                    continue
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

    def free_master(name):
        return used[name]["master"]

    # registers: spare flip-flops of the same clock domain and reset, wired at D and Q only
    def root(net, parity=0, limit=100):
        for _ in range(limit):
            driver = layout.driver.get(net)
            if driver is None:
                return net, parity
            master, pins = layout.insts[driver[0]]
            if re.search(r"__(clk)?(buf|bufbuf|dlybuf4s\d+)_\d+$", master):
                net = pins["A"]
            elif re.search(r"__(clk)?(inv|invlp|bufinv)_\d+$", master):
                net, parity = pins["A"], 1 - parity
            elif re.search(r"__mux2_\d+$", master) and "clock" in driver[0]:
                net = pins["A0"]
            elif re.search(r"__s?dlclkp_\d+$", master):
                net = pins["CLK"]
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
        old_q = cell["pins"]["Q"]
        # loads of the register's output move to the spare's output net, which keeps its scan load
        for op in passed:
            if op[0] == "connect" and op[3] == old_q:
                op[3] = q_net
        for other in new_cells.values():
            for pin, net in list(other["pins"].items()):
                if net == old_q:
                    other["pins"][pin] = q_net
        if tie is None:
            fail(f"{spare} has no tie net")

    # gates: each becomes a network of spare cells in one group, the nearest that holds them
    for name in sorted(n for n in new_cells if n not in registers):
        cell = new_cells[name]
        master = cell["master"]
        inputs = sorted(pin for pin in cell["pins"] if pin_direction(library, master, pin) == "input")
        output, table = truth_table(library, master, inputs)
        best = None
        for network in mapper.networks(table, len(inputs)):
            needed = defaultdict(int)
            for spare_master, _ in network:
                needed[spare_master] += 1
            for number in groups:
                members = [spare for spare, (group, spare_master) in free.items() if group == number]
                if not members or not all(sum(1 for spare in members if free[spare][1] == spare_master) >= count
                                          for spare_master, count in needed.items()):
                    continue
                centre = [locations[spare] for spare in members]
                x = sum(p[0] for p in centre) / len(centre)
                y = sum(p[1] for p in centre) / len(centre)
                # each extra cell of a network costs as much as 30 um of wire (places are in DEF units)
                cost = math.hypot(x - places[name][0], y - places[name][1]) + 30000 * (len(network) - 1)
                if best is None or cost < best[0]:
                    best = (cost, number, members, network)
        if best is None:
            fail(f"no group holds the spare cells for {name} ({master})")
        _, number, members, network = best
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

    # The wiring as it now stands: each net's driver and loads, with the spare cells in place.
    def net_table():
        drivers = {}
        loads = defaultdict(list)
        for net, (inst, pin) in layout.driver.items():
            drivers[net] = inst
        for net, members in layout.loads.items():
            loads[net] = [inst for inst, _ in members]
        for op in metal + passed:
            if op[0] != "connect":
                continue
            inst, pin, net = op[1], op[2], op[3]
            master = layout.insts[inst][0] if inst in layout.insts else None
            for old_net, members in loads.items():
                if inst in members and layout.insts.get(inst, (None, {}))[1].get(pin) == old_net:
                    members.remove(inst)
            if master and pin_direction(library, master, pin) == "output":
                drivers[net] = inst
            else:
                loads[net].append(inst)
        return drivers, loads

    # a spare cell wired as a buffer: buf_4 itself, or mux2_2 with its select tied low. An xnor2_2 with one input
    # tied high drove a 430 um net at 2.45 ns, so it is kept out.
    BUFFER_MASTERS = {"sky130_fd_sc_hd__buf_4": "A", "sky130_fd_sc_hd__mux2_2": "A0"}

    def wire_buffer(cell, source, output):
        master = free_master(cell)
        data = BUFFER_MASTERS[master]
        ops = [["net", output], ["disconnect", cell, data], ["connect", cell, data, source],
               ["connect", cell, "X" if master != "sky130_fd_sc_hd__xnor2_2" else "Y", output]]
        if master == "sky130_fd_sc_hd__xnor2_2":
            ops += [["disconnect", cell, "B"], ["connect", cell, "B", tie_high(used[cell]["group"])]]
        return ops

    def spare_near(place, masters):
        ranked = sorted((math.hypot(locations[name][0] - place[0], locations[name][1] - place[1]), name)
                        for name, (number, master) in free.items() if master in masters)
        return ranked[0][1] if ranked else None

    # A net that gains loads far from its driver gives them to a spare buffer near the driver, where one lies
    # within the same reach, as the other ECOs give them to a branch buffer. A spare multiplexer with its select
    # tied serves as a buffer too, since a group holds one buf_4.
    far = BRANCH_REACH * 1000
    drivers, loads = net_table()
    new_loads = defaultdict(list)
    for op in metal + passed:
        if op[0] == "connect" and op[1] in layout.insts:
            master = layout.insts[op[1]][0]
            if pin_direction(library, master, op[2]) == "input" and (op[1] in used or op[1] in new_cells):
                new_loads[op[3]].append((op[1], op[2]))
    branches = 0

    # the nets whose new loads lie farthest from their driver take the nearest buffers first, after the spare
    # flip-flops' outputs
    def reach_of(item):
        net, members = item
        driver = drivers.get(net)
        if driver is None or driver not in locations:
            return 0
        return max(abs(locations[inst][0] - locations[driver][0]) + abs(locations[inst][1] - locations[driver][1])
                   for inst, _ in members)

    # the spare flip-flops' outputs first: a drive-1 flip-flop reaches least far of any driver
    def flop_driven(item):
        driver = drivers.get(item[0])
        return 0 if driver in used and used[driver]["master"] == "sky130_fd_sc_hd__sdfrtp_1" else 1

    for net, members in sorted(new_loads.items(), key=lambda item: (flop_driven(item), -reach_of(item), item[0])):
        driver = drivers.get(net)
        if driver is None or driver not in locations:
            continue
        dx, dy = locations[driver]
        remote = [(inst, pin) for inst, pin in members
                  if abs(locations[inst][0] - dx) + abs(locations[inst][1] - dy) > far]
        if not remote:
            continue
        # the strongest buffer that lies within half the way to the farthest load, since one farther would not
        # lighten the driver
        farthest = max(abs(locations[inst][0] - dx) + abs(locations[inst][1] - dy) for inst, _ in remote)
        buffer = None
        for kind in BUFFER_MASTERS:
            candidate = spare_near(locations[driver], {kind})
            if candidate and abs(locations[candidate][0] - dx) + abs(locations[candidate][1] - dy) <= farthest / 2:
                buffer = candidate
                break
        if buffer is None:
            continue
        take(buffer, f"branch of {net}")
        branch = f"{net}_spare_branch"
        metal += wire_buffer(buffer, net, branch)
        for inst, pin in remote:
            for op in metal:
                if op[0] == "connect" and op[1] == inst and op[2] == pin and op[3] == net:
                    op[3] = branch
        branches += 1

    # A new register whose data comes from one register of the other clock through two cells or fewer (the clear
    # of DELAY_CLAMP_B), gets spare cells in series ahead of its D pin for hold, since no delay cell may be added;
    # the trees of the two clocks meet only within their matching window.
    drivers, loads = net_table()

    def cell_inputs(inst):
        master, pins = layout.insts[inst]
        wired = {op[2]: op[3] for op in metal if op[0] == "connect" and op[1] == inst}
        merged = dict(pins, **wired)
        return [net for pin, net in merged.items() if pin_direction(library, master, pin) == "input"
                and pin not in ("CLK", "RESET_B", "SCE", "SCD") and not re.search(r"_tie_(lo|hi)$", net)]

    def source_registers(net, depth=0):
        driver = drivers.get(net)
        if driver is None or driver not in layout.insts:
            return []
        master = layout.insts[driver][0]
        if library.get(master, {}).get("sequential"):
            return [driver]
        if depth >= 2 or driver not in used:
            return []
        # a spare buffer that carries far loads is wire, not logic
        step = 0 if used[driver]["for"].startswith("branch") else 1
        return [register for source in cell_inputs(driver) for register in source_registers(source, depth + step)]

    delays = 0
    for name in sorted(registers):
        spare = next(spare for spare, entry in used.items() if entry["for"] == name)
        d_op = next(op for op in metal if op[0] == "connect" and op[1] == spare and op[2] == "D")
        own_clock = root(layout.insts[spare][1]["CLK"])[0]
        sources = source_registers(d_op[3])
        # only a register of the other clock, alone: a path that mixes in other registers
        # has logic of the start layout's kind, whose hold the start layout met
        if len(sources) != 1 or root(layout.insts[sources[0]][1]["CLK"])[0] == own_clock:
            continue
        previous = d_op[3]
        place = locations[spare]
        for step in range(HOLD_DELAY_CELLS):
            cell = spare_near(place, set(BUFFER_MASTERS))
            if cell is None:
                fail(f"no free spare cell to delay the data of {name}")
            take(cell, f"hold delay of {name}")
            delayed = f"{d_op[3]}_spare_delay_{step}"
            metal += wire_buffer(cell, previous, delayed)
            previous = delayed
            place = locations[cell]
        d_op[3] = previous
        delays += 1
    print(f"spare map: {branches} far load groups on spare buffers, {delays} registers with a hold delay")

    # the new nets, then the spare cells' wiring, then the start cells' rewiring
    created = [["net", net] for net in sorted(new_nets)] + [op for op in metal if op[0] == "net"]
    wiring = [op for op in metal if op[0] != "net"]
    with open(arguments.metal_ops, "w") as stream:
        for op in created + wiring + passed:
            stream.write("\t".join(op) + "\n")
    report = {"spare_cells_used": used, "new_cells_mapped": {name: cell["master"] for name, cell in new_cells.items()},
              "start_edits": len(passed), "free_after": len(free)}
    json.dump(report, open(arguments.report, "w"), indent=1)
    print(f"spare map: {len(new_cells)} cells of the patch ({len(registers)} registers) on {len(used)} spare cells "
          f"in {len({entry['group'] for entry in used.values()})} groups, {len(passed)} edits of start cells")


if __name__ == "__main__":
    main()
