#!/usr/bin/env python3
import argparse
import collections
import copy
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_groups  # noqa: E402

GROUPS_SCRIPT = Path(enable_groups.__file__).resolve()
ROOT_CLOCKS = ("core_clk", "ctl_clock", "ctl_clk")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
ROW_ENABLE = re.compile(r"\$memory\\?(.+?)\$wren\[(\d+)\]\[(\d+)\]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)_")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df\w+$")
ARITHMETIC = re.compile(r"sky130_fd_sc_hd__(xor|xnor|fa|ha)\w*$")
SEQUENTIAL = re.compile(r"sky130_(fd_sc_hd__(s?df|s?dl|dlx|dlr|edf)\w*|sram_\w+)$")
CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
SIGNOFF_CLOCK = re.compile(r"^SIGNOFF clock (\w+) (\S+) (\d+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
AGREEMENT = 0.01


class MeasureError(Exception):
    pass


def fail(message):
    raise MeasureError(message)


def need(path, what):
    path = Path(path)
    if not path.exists():
        fail(f"no {what} at {path}")
    return path


# sign-off inputs
def read_instances(path):
    table = {}
    with open(need(path, "instance power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                table[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
    if not table:
        fail(f"{path}: no instances")
    return table


def read_netlist(path):
    text = need(path, "final netlist").read_text()
    start = text.find("module ")
    if start < 0:
        fail(f"{path}: no module")
    cells = {}
    for match in CELL.finditer(text, start):
        name = match.group(2).lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(match.group(3))}
        if FLOP.match(match.group(1)) and not {"D", "Q", "CLK"} <= set(pins):
            fail(f"{path}: flip-flop {name} has no D, Q and CLK that parse")
        cells[name] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no cell instance parses")
    return cells


def read_activity(path):
    activity = {}
    with open(need(path, "activity file")) as handle:
        for number, line in enumerate(handle, 1):
            # the values are followed by the loop that hands them to the timer
            if activity and line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
    return activity


def read_run_log(path):
    figures = {}
    clocks = {}
    for line in need(path, "workload run log").read_text().splitlines():
        if match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)
        elif match := SIGNOFF_CLOCK.match(line):
            clocks[match.group(1)] = int(match.group(3))
    if not clocks or not figures:
        fail(f"{path}: no FIGURE or SIGNOFF clock lines")
    return figures, clocks


# register groups of the Yosys view
def run_enable_groups(checkout, work):
    out = work / "groups.tsv"
    result = subprocess.run([sys.executable, str(GROUPS_SCRIPT), "--design", "design.json", "--out", str(out)],
                            cwd=checkout, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"enable_groups.py failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    rows = {}
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("clock\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or not fields[4].isdigit():
                fail(f"{out}:{number}: cannot parse {line.strip()[:120]!r}")
            if fields[2] != "(none)":
                rows[(fields[0], fields[2], int(fields[3]))] = int(fields[4])
    flat = json.loads(need(out.with_name(out.name + ".flat.json"), "flattened design").read_text())
    return result.stdout.strip(), rows, flat


def all_names(module):
    names = collections.defaultdict(list)
    for name, wire in module["netnames"].items():
        bits = wire["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    return names


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driven[bit] = name
    return driven


def register_cells(module, names):
    cells = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in enable_groups.ENABLE_TYPES | enable_groups.PLAIN_TYPES:
            continue
        clock_bit = cell["connections"]["CLK"][0]
        entry = {"name": name, "kind": kind, "clock_bit": clock_bit, "clock": names.get(clock_bit, "?"),
                 "q": cell["connections"]["Q"], "src": cell.get("attributes", {}).get("src", "")}
        if kind in enable_groups.ENABLE_TYPES:
            bit = cell["connections"]["EN"][0]
            enable = names.get(bit, str(bit))
            if row := ROW_ENABLE.match(enable):
                enable = f"{row.group(1)} row {row.group(3)} write"
            entry.update(enable_bit=bit, enable=enable, polarity=int(cell["parameters"]["EN_POLARITY"], 2))
        cells.append(entry)
    return cells


def clock_roots(module, cells, names, driven):
    roots = {}
    for cell in cells:
        bit = cell["clock_bit"]
        steps = 0
        while names.get(bit) not in ROOT_CLOCKS and bit in driven and steps < 8:
            source = module["cells"][driven[bit]]
            if not CLOCK_GATE.match(source["type"]):
                break
            bit = source["connections"]["CLK"][0]
            steps += 1
        if names.get(bit) not in ROOT_CLOCKS:
            fail(f"clock {cell['clock']} of {cell['name']} does not lead back to a clock port")
        roots[cell["clock_bit"]] = bit
    return roots


# workload run
def run_workload(checkout, work, design_files, bench_files, top, case, label):
    design = json.loads(need(checkout / "design.json", "design.json").read_text())
    bench = design.get("bench") or fail("design.json names no testbench")
    locked = [checkout / name for name in bench["files"] if not Path(name).name.startswith("sky130_sram_")]
    for path in locked + [checkout / "tools" / "tools.mk", checkout / "tools" / "bench_runs.py"]:
        need(path, "bench input")
    sim = work / f"sim_{label}"
    sim.mkdir(parents=True, exist_ok=True)
    job = {
        "top": design["top"],
        "files": [str(path) for path in design_files],
        "inc": [str(checkout / folder) for folder in design.get("inc", [])],
        "clocks": design["clocks"],
        "bench": {"top": top, "files": [str(path) for path in locked + bench_files],
                  "inc": [str(checkout / folder) for folder in bench.get("inc", [])],
                  "timescale": bench.get("timescale"), "plusargs": [f"+test={case}"]},
    }
    (sim / "design.json").write_text(json.dumps(job, indent=1) + "\n")
    # the project's own simulation rule of the checkout, so that the models and options are those of its bench
    result = subprocess.run(["make", "-s", "-C", str(checkout), "-f", "tools/tools.mk", "sim", "THREADS=4",
                             f"DESIGN_JSON={sim / 'design.json'}", f"SIM_DIR={sim}"],
                            capture_output=True, text=True)
    log = sim / f"test={case}.log"
    if result.returncode != 0 or f"pass test={case}" not in result.stdout:
        fail(f"simulation of the {case} case failed (logs in {sim}):\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    figures = {}
    for line in log.read_text().splitlines():
        if match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)
    return sim, figures


def same_run(figures, reference_figures, cycles, reference_clocks, run_log):
    for name, value in reference_figures.items():
        if figures.get(name) != value:
            fail(f"bench figure {name} is {figures.get(name)} here and {value} in {run_log}")
    for clock, count in cycles.items():
        if clock in reference_clocks and reference_clocks[clock] != count:
            fail(f"{count} {clock} cycles here and {reference_clocks[clock]} in {run_log}")


def probe_bench(path, module_name, counts_file, roots, clocks, enables):
    lines = [f"module {module_name};", "  corr_slice_tb bench ();", ""]
    lines.append(f"  longint clock_edges [{len(clocks)}];")
    lines.append(f"  longint at_root [{len(enables)}];")
    lines.append(f"  longint at_edge [{len(enables)}];")
    lines.append(f"  longint unknown [{len(enables)}];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    foreach (clock_edges[i]) clock_edges[i] = 0;")
    lines.append("    foreach (at_root[i]) begin at_root[i] = 0; at_edge[i] = 0; unknown[i] = 0; end")
    lines.append("  end")
    for index, bit in enumerate(clocks):
        lines.append("")
        lines.append(f"  always @(posedge bench.dut.probe_clock_{index}) begin")
        lines.append(f"    clock_edges[{index}]++;")
        for number, (enable_bit, clock_bit, polarity) in enumerate(enables):
            if clock_bit == bit:
                lines.append(f"    if (bench.dut.probe_enable_{number} === 1'b{polarity}) at_edge[{number}]++;")
                lines.append(f"    else if (bench.dut.probe_enable_{number} !== 1'b{1 - polarity}) "
                             f"unknown[{number}]++;")
            if roots[clock_bit] == bit:
                lines.append(f"    if (bench.dut.probe_enable_{number} === 1'b{polarity}) at_root[{number}]++;")
        lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    int file;")
    lines.append(f'    file = $fopen("{counts_file}", "w");')
    lines.append('    foreach (clock_edges[i]) $fwrite(file, "clock %0d %0d\\n", i, clock_edges[i]);')
    lines.append('    foreach (at_root[i]) $fwrite(file, "enable %0d %0d %0d %0d\\n", i, at_root[i], at_edge[i], '
                 'unknown[i]);')
    lines.append("    $fclose(file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_probe_netlist(flat, work, clocks, enables):
    probed = copy.deepcopy(flat)
    netnames = probed["modules"]["corr_slice"]["netnames"]
    keep = {"keep": "00000000000000000000000000000001"}
    for index, bit in enumerate(clocks):
        netnames[f"probe_clock_{index}"] = {"hide_name": 0, "bits": [bit], "attributes": dict(keep)}
    for number, (bit, _, _) in enumerate(enables):
        netnames[f"probe_enable_{number}"] = {"hide_name": 0, "bits": [bit], "attributes": dict(keep)}
    source = work / "probed.json"
    source.write_text(json.dumps(probed))
    netlist = work / "probed.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_json {source}; write_verilog -noattr {netlist}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"Yosys could not write the probed netlist:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    text = netlist.read_text()
    for name in [f"probe_clock_{index}" for index in range(len(clocks))] + \
                [f"probe_enable_{number}" for number in range(len(enables))]:
        if f" {name};" not in text:
            fail(f"{netlist} lost the probe wire {name}")
    return netlist


def read_counts(path, clocks, enables):
    if not path.exists():
        fail(f"the simulation wrote no counts to {path}")
    edges = {}
    hits = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 3:
                edges[int(fields[1])] = int(fields[2])
            elif fields[0] == "enable" and len(fields) == 5:
                hits[int(fields[1])] = tuple(int(value) for value in fields[2:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot parse {line!r}")
    if len(edges) != len(clocks) or len(hits) != len(enables):
        fail(f"{path}: {len(edges)} of {len(clocks)} clocks and {len(hits)} of {len(enables)} enables")
    return edges, hits


# flip-flops of the final netlist
def one_bit_arrays(checkout):
    design = json.loads((checkout / "design.json").read_text())
    names = set()
    for name in design["files"]:
        text = need(checkout / name, "RTL file").read_text()
        names |= set(re.findall(r"^\s*logic\s+(\w+)\s*\[[^]]+\]\s*;", text, re.M))
    return names


def instance_candidates(module, instances, arrays):
    flops = {name.rsplit("$_", 1)[0]: name for name, row in instances.items()
             if "$_" in name and FLOP.match(row[0])}
    element = collections.defaultdict(int)
    highest = collections.defaultdict(int)
    for base in flops:
        if match := re.match(r"(.*)\[(\d+)\]\[(\d+)\]$", base):
            element[match.group(1)] = max(element[match.group(1)], int(match.group(3)) + 1)
            highest[match.group(1)] = max(highest[match.group(1)], int(match.group(2)))
        elif match := re.match(r"(.*)\[(\d+)\]$", base):
            highest[match.group(1)] = max(highest[match.group(1)], int(match.group(2)))
    candidates = collections.defaultdict(list)
    for name, wire in module["netnames"].items():
        bits = wire["bits"]
        array = re.match(r"(.*)\[0\]$", name)
        base = array.group(1) if array else name
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1:
                candidates[bit].append(name)
                continue
            # A mapped array is one wire of all its rows, row r at r * width, with the RTL index as the row. An
            # unpacked array that is not mapped is packed with its first element at the top.
            if array and base in element:
                width = element[base]
                candidates[bit].append(f"{base}[{index // width}][{index % width}]")
            elif array:
                candidates[bit].append(f"{base}[{index}]")
            elif base in element:
                width = element[base]
                candidates[bit].append(f"{base}[{highest[base] - index // width}][{index % width}]")
            elif base.rsplit(".", 1)[-1] in arrays and "offset" not in wire and base in highest:
                candidates[bit].append(f"{base}[{highest[base] - index}]")
            else:
                position = len(bits) - 1 - index if wire.get("upto") else index
                candidates[bit].append(f"{name}[{wire.get('offset', 0) + position}]")
    return flops, candidates


def match_flops(cells, flops, candidates):
    taken = {}
    for cell in cells:
        cell["flops"] = []
        for bit in cell["q"]:
            found = next((flops[name] for name in candidates.get(bit, []) if name in flops), None)
            if found and found not in taken:
                taken[found] = cell["name"]
                cell["flops"].append(found)
    return taken


def hold_cells(netlist):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (_, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = name
            else:
                loads[net].append(name)

    def output(name):
        pins = netlist[name][1]
        return pins.get("X", pins.get("Y"))

    def copies(net):
        seen = {net}
        front = [net]
        while front:
            for load in loads[front.pop()]:
                kind = netlist[load][0]
                if BUFFER.match(kind) or INVERTER.match(kind):
                    copy_net = output(load)
                    if copy_net and copy_net not in seen:
                        seen.add(copy_net)
                        front.append(copy_net)
        return seen

    def source(net):
        for _ in range(8):
            name = driver.get(net)
            if name is None or not BUFFER.match(netlist[name][0]):
                return name
            net = netlist[name][1]["A"]
        return None

    def reads(name, nets):
        return any(net in nets for pin, net in netlist[name][1].items() if pin not in OUTPUT_PINS)

    # the cell in front of D that takes the flip-flop's own output, or the pair of cells that does
    found = {}
    for flop, (kind, pins) in netlist.items():
        if not FLOP.match(kind) or "D" not in pins:
            continue
        own = copies(pins["Q"])
        first = source(pins["D"])
        if first is None or ARITHMETIC.match(netlist[first][0]) or SEQUENTIAL.match(netlist[first][0]):
            continue
        if reads(first, own):
            found[flop] = [first]
            continue
        for pin, net in netlist[first][1].items():
            if pin in OUTPUT_PINS:
                continue
            second = source(net)
            if second and not ARITHMETIC.match(netlist[second][0]) and not SEQUENTIAL.match(netlist[second][0]) \
                    and len(loads[output(second)]) == 1 and reads(second, own):
                found[flop] = [first, second]
                break
    return found


def unit_of(cell, names):
    for flop in cell["flops"]:
        if "." in flop:
            return flop.split(".", 1)[0]
    for bit in cell["q"]:
        for name in names.get(bit, []):
            if "." in name:
                return name.split(".", 1)[0]
    return "top"


def mw(watts):
    return watts * 1e3


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}" if cells[0] else "   * -")
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``" if text else ""


def shortened(names, keep=3):
    shown = ", ".join(literal(name) for name in names[:keep])
    return shown + (f" and {len(names) - keep} more" if len(names) > keep else "")


def enable_text(row):
    if row["enable_bits"] > 1 and " row " in row["enable"]:
        text = f"{row['enable_bits']} write enables of {literal(row['enable'].split(' row ')[0])}"
    elif row["enable_register"] != "-":
        text = literal(row["enable_register"])
    elif "$" not in row["enable"]:
        text = literal(row["enable"])
    elif row["decode"]:
        text = f"address decode of a mapped array ({literal(row['enable'].rsplit(':', 1)[-1])})"
    elif row["source"]:
        text = f"logic at {literal(line_of(row['source']))}"
    elif "make_patterns_logic" in row["enable"] and row["register_source"]:
        text = f"hold conditions of the register at {literal(line_of(row['register_source']))}"
    else:
        text = literal(row["enable"])
    if row["gated"] == "yes":
        text += f", behind {literal(row['clock'])}"
    return text


def line_of(sources):
    return re.sub(r"(:\d+)\.\d+(-\d+\.\d+)?$", r"\1", sources.split(" ")[0])


def percent(share):
    return f"{share * 100:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checkout", required=True, help="clean checkout whose RTL and bench are measured")
    parser.add_argument("--run", help="sign-off run folder (default CHECKOUT/build/signoff/corr_slice-base)")
    parser.add_argument("--netlist", help="final netlist (default CHECKOUT/build/flow/corr_slice/6_final.v)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--out", help="folder of the tables (default WORK)")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--min-bits", type=int, default=4)
    args = parser.parse_args()

    checkout = need(Path(args.checkout).resolve(), "checkout")
    run = Path(args.run).resolve() if args.run else checkout / "build/signoff/corr_slice-base"
    netlist_path = Path(args.netlist).resolve() if args.netlist else checkout / "build/flow/corr_slice/6_final.v"
    work = Path(args.work).resolve()
    out = Path(args.out).resolve() if args.out else work
    work.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    instances = read_instances(run / "power" / "instances.tsv")
    reference_figures, reference_clocks = read_run_log(run / "activity" / "run.log")
    netlist = read_netlist(netlist_path)

    # groups
    groups_summary, group_rows, flat = run_enable_groups(checkout, work)
    module = flat["modules"]["corr_slice"]
    names = enable_groups.bit_names(module)
    every_name = all_names(module)
    driven = drivers(module)
    cells = register_cells(module, names)
    keyed = collections.defaultdict(int)
    for cell in cells:
        if "enable" in cell:
            cell["key"] = (cell["clock"], cell["enable"], cell["polarity"])
            keyed[cell["key"]] += len(cell["q"])
    if dict(keyed) != group_rows:
        fail("the register cells do not add up to the groups that enable_groups.py lists")
    roots = clock_roots(module, cells, names, driven)

    # probes
    clocks = sorted({cell["clock_bit"] for cell in cells} | set(roots.values()))
    enables = sorted({(cell["enable_bit"], cell["clock_bit"], cell["polarity"]) for cell in cells if "enable" in cell})
    probed = write_probe_netlist(flat, work, clocks, enables)
    counts_file = work / "enable_counts.txt"
    counts_file.unlink(missing_ok=True)
    probe_bench(work / "enable_probe.sv", "enable_probe", counts_file, roots, clocks, enables)
    _, figures = run_workload(checkout, work, [probed], [work / "enable_probe.sv"], "enable_probe", args.case,
                              "enables")
    edges, hits = read_counts(counts_file, clocks, enables)
    root_cycles = {names[bit]: edges[clocks.index(bit)] for bit in set(roots.values())}
    same_run(figures, reference_figures, {"core_clk": root_cycles.get("core_clk"),
                                          "ctl_clk": root_cycles.get("ctl_clock")},
             reference_clocks, run / "activity" / "run.log")

    # duty of each cell's enable
    for cell in cells:
        cell["root"] = names[roots[cell["clock_bit"]]]
        cell["cycles"] = root_cycles[cell["root"]]
        cell["edges"] = edges[clocks.index(cell["clock_bit"])]
        if "enable" in cell:
            at_root, at_edge, unknown = hits[enables.index((cell["enable_bit"], cell["clock_bit"], cell["polarity"]))]
            cell["duty"] = at_root / cell["cycles"]
            cell["edge_duty"] = at_edge / cell["edges"] if cell["edges"] else 0.0
            cell["unknown"] = unknown

    # power of each cell's flip-flops and hold cells
    flops, candidates = instance_candidates(module, instances, one_bit_arrays(checkout))
    taken = match_flops(cells, flops, candidates)
    holds = hold_cells(netlist)
    held_by = {}
    for cell in cells:
        cell["internal"] = sum(instances[flop][1] for flop in cell["flops"])
        cell["total"] = sum(instances[flop][4] for flop in cell["flops"])
        cell["hold_cells"] = []
        for flop in cell["flops"]:
            for name in holds.get(flop, []):
                if name not in held_by:
                    held_by[name] = cell["name"]
                    cell["hold_cells"].append(name)
        cell["hold"] = sum(instances[name][1] + instances[name][3] for name in cell["hold_cells"] if name in instances)
        cell["unit"] = unit_of(cell, every_name)
        if "enable" in cell:
            share = cell["edge_duty"] if cell["clock"] not in ROOT_CLOCKS else cell["duty"]
            cell["saving"] = cell["internal"] * (1.0 - share) + cell["hold"]

    # enables that are flip-flop outputs, against the sign-off activity of that flip-flop
    activity = read_activity(run / "activity" / "activity.tcl")
    flop_of_bit = {bit: flop for cell in cells for bit, flop in zip(cell["q"], cell["flops"])
                   if len(cell["flops"]) == len(cell["q"])}
    checked = 0
    for cell in cells:
        flop = flop_of_bit.get(cell.get("enable_bit"))
        if flop is None:
            continue
        cell["enable_flop"] = flop.rsplit("$_", 1)[0]
        if cell["clock"] in ROOT_CLOCKS and f"{flop}.Q" in activity:
            high = activity[f"{flop}.Q"][1]
            share = high if cell["polarity"] else 1.0 - high
            if abs(share - cell["duty"]) > AGREEMENT:
                fail(f"enable {cell['enable']} ({flop}) is asserted at {cell['duty']:.4f} of the edges here and high "
                     f"{share:.4f} of the time in the sign-off activity")
            checked += 1
    if not checked:
        fail("no enable could be checked against the sign-off activity")

    # groups, largest saving first
    grouped = collections.defaultdict(list)
    for cell in cells:
        if "key" in cell:
            grouped[cell["key"]].append(cell)
    rows = []
    for (clock, enable, polarity), members in grouped.items():
        bits = sum(len(cell["q"]) for cell in members)
        registers = collections.Counter()
        for cell in members:
            for bit in cell["q"]:
                registers[enable_groups.register_base(names.get(bit, "?"))] += 1
        units = collections.Counter()
        for cell in members:
            units[cell["unit"]] += len(cell["q"])
        sources = sorted({module["cells"][driven[cell["enable_bit"]]].get("attributes", {}).get("src", "")
                          for cell in members if cell["enable_bit"] in driven} - {""})
        named = sorted({cell["enable_flop"] for cell in members if "enable_flop" in cell})
        decode = all("addr_decode" in driven.get(cell["enable_bit"], "") for cell in members)
        rows.append({
            "unit": " ".join(name for name, _ in units.most_common()),
            "clock": clock, "gated": "no" if clock in ROOT_CLOCKS else "yes", "enable": enable,
            "polarity": polarity, "bits": bits, "enable_bits": len({cell["enable_bit"] for cell in members}),
            "flops": sum(len(cell["flops"]) for cell in members),
            "duty": sum(cell["duty"] * len(cell["q"]) for cell in members) / bits,
            "edge_duty": sum(cell["edge_duty"] * len(cell["q"]) for cell in members) / bits,
            "clock_open": members[0]["edges"] / members[0]["cycles"],
            "unknown": sum(cell["unknown"] for cell in members),
            "internal": sum(cell["internal"] for cell in members),
            "hold_cells": sum(len(cell["hold_cells"]) for cell in members),
            "hold_flops": sum(1 for cell in members for flop in cell["flops"] if flop in holds),
            "hold": sum(cell["hold"] for cell in members),
            "saving": sum(cell["saving"] for cell in members),
            "registers": " ".join(f"{name}:{count}" for name, count in sorted(registers.items())),
            "source": " ".join(sources),
            "decode": decode,
            "register_source": " ".join(sorted({cell["src"] for cell in members} - {""})),
            "enable_register": " ".join(named[:3]) + (f" and {len(named) - 3} more" if len(named) > 3 else "") or "-",
        })
    rows.sort(key=lambda row: (-row["saving"], -row["bits"], row["enable"]))
    large = [row for row in rows if row["bits"] >= args.min_bits]
    small = [row for row in rows if row["bits"] < args.min_bits]

    method = (f"The duty is the share of the {', '.join(sorted(root_cycles))} rising edges of the whole {args.case} "
              f"run ({', '.join(f'{count} {name}' for name, count in sorted(root_cycles.items()))}) at which the "
              f"enable bit of the flattened Yosys design is asserted, counted in a simulation of that design with the "
              f"checkout's bench and simulation rule. The saving is the flip-flops' internal power times (1 - duty), "
              f"with the share of the gated clock's edges for a group behind a clock gate, plus the internal and "
              f"leakage power of the hold cells.")
    with open(out / "enable_groups.tsv", "w") as table:
        table.write(f"# {method}\n")
        table.write("rank\tunit\tclock\tgated\tenable\tpolarity\tbits\tenable_bits\tflops\tduty\tclock_open\t"
                    "duty_of_clock_edges\tunknown_samples\tflop_internal_mw\thold_cells\tflops_with_hold\thold_mw\t"
                    "saving_mw\tenable_register\tenable_source\tregisters\n")
        for rank, row in enumerate(large, 1):
            table.write(f"{rank}\t{row['unit']}\t{row['clock']}\t{row['gated']}\t{row['enable']}\t{row['polarity']}\t"
                        f"{row['bits']}\t{row['enable_bits']}\t{row['flops']}\t{row['duty']:.4f}\t"
                        f"{row['clock_open']:.4f}\t{row['edge_duty']:.4f}\t{row['unknown']}\t"
                        f"{mw(row['internal']):.4f}\t{row['hold_cells']}\t{row['hold_flops']}\t{mw(row['hold']):.4f}\t"
                        f"{mw(row['saving']):.4f}\t{row['enable_register']}\t{row['source']}\t{row['registers']}\n")
        bits = sum(row["bits"] for row in small)
        flops_small = sum(row["flops"] for row in small)
        duty = sum(row["duty"] * row["bits"] for row in small) / bits if bits else 0.0
        table.write(f"-\t{len(small)} groups below {args.min_bits} bits\t-\t-\t-\t-\t{bits}\t"
                    f"{sum(row['enable_bits'] for row in small)}\t{flops_small}\t{duty:.4f}\t-\t-\t"
                    f"{sum(row['unknown'] for row in small)}\t{mw(sum(row['internal'] for row in small)):.4f}\t"
                    f"{sum(row['hold_cells'] for row in small)}\t{sum(row['hold_flops'] for row in small)}\t"
                    f"{mw(sum(row['hold'] for row in small)):.4f}\t"
                    f"{mw(sum(row['saving'] for row in small)):.4f}\t-\t-\t-\n")

    # flip-flops without an enable, by unit
    plain = collections.defaultdict(lambda: {"bits": 0, "flops": 0, "internal": 0.0, "total": 0.0})
    for cell in cells:
        if "enable" in cell:
            continue
        kind = "every cycle" if cell["clock"] in ROOT_CLOCKS else "behind a clock gate"
        entry = plain[(cell["unit"], cell["root"], kind)]
        entry["bits"] += len(cell["q"])
        entry["flops"] += len(cell["flops"])
        entry["internal"] += cell["internal"]
        entry["total"] += cell["total"]
    with open(out / "plain_flops.tsv", "w") as table:
        table.write("# flip-flops of the flattened Yosys design with no enable, power from the sign-off instance "
                    "table\n")
        table.write("unit\tclock\tloads\tbits\tflops\tinternal_mw\ttotal_mw\n")
        for (unit, root, kind), entry in sorted(plain.items(), key=lambda item: (item[0][2], -item[1]["internal"])):
            table.write(f"{unit}\t{root}\t{kind}\t{entry['bits']}\t{entry['flops']}\t{mw(entry['internal']):.4f}\t"
                        f"{mw(entry['total']):.4f}\n")

    # tables of the run record
    table_rows = []
    for row in large:
        registers = [entry.rsplit(":", 1)[0] for entry in row["registers"].split(" ")]
        table_rows.append([", ".join(literal(unit) for unit in row["unit"].split(" ")), shortened(registers),
                           f"{row['bits']:,}", f"{row['flops']:,}", enable_text(row), percent(row["duty"]),
                           f"{mw(row['internal']):.3f}", f"{mw(row['hold']):.3f}", f"{mw(row['saving']):.3f}"])
    table_rows.append([f"{len(small)} groups below {args.min_bits} bits", "", f"{bits:,}", f"{flops_small:,}", "",
                       percent(duty), f"{mw(sum(row['internal'] for row in small)):.3f}",
                       f"{mw(sum(row['hold'] for row in small)):.3f}",
                       f"{mw(sum(row['saving'] for row in small)):.3f}"])
    table_rows.append([f"**{len(large)} groups of {args.min_bits} bits or more**", "",
                       f"**{sum(row['bits'] for row in large):,}**", f"**{sum(row['flops'] for row in large):,}**", "",
                       "",
                       f"**{mw(sum(row['internal'] for row in large)):.3f}**",
                       f"**{mw(sum(row['hold'] for row in large)):.3f}**",
                       f"**{mw(sum(row['saving'] for row in large)):.3f}**"])
    (out / "enable_groups.rst").write_text(list_table(
        "Enable groups by estimated saving",
        ["Unit", "Registers", "Bits", "Flip-flops", "Enable", "Duty (%)", "Flip-flop internal (mW)",
         "Hold cells (mW)", "Saving (mW)"], table_rows, [11, 27, 5, 6, 21, 7, 8, 7, 8]))
    plain_rows = []
    for (unit, root, kind), entry in sorted(plain.items(), key=lambda item: -item[1]["internal"]):
        if kind == "every cycle" and entry["flops"]:
            plain_rows.append([literal(unit), literal(root), f"{entry['flops']:,}", f"{mw(entry['internal']):.3f}",
                               f"{mw(entry['total']):.3f}"])
    loading = [entry for (_, _, kind), entry in plain.items() if kind == "every cycle"]
    plain_rows.append(["**every cycle, all units**", "", f"**{sum(entry['flops'] for entry in loading):,}**",
                       f"**{mw(sum(entry['internal'] for entry in loading)):.3f}**",
                       f"**{mw(sum(entry['total'] for entry in loading)):.3f}**"])
    behind = [entry for (_, _, kind), entry in plain.items() if kind != "every cycle"]
    plain_rows.append(["behind clock gates, all units", "", f"{sum(entry['flops'] for entry in behind):,}",
                       f"{mw(sum(entry['internal'] for entry in behind)):.3f}",
                       f"{mw(sum(entry['total'] for entry in behind)):.3f}"])
    (out / "plain_flops.rst").write_text(list_table(
        "Flip-flops with no enable by unit",
        ["Unit", "Clock", "Flip-flops", "Internal (mW)", "Total (mW)"], plain_rows, [30, 16, 14, 20, 20]))

    # flip-flops of one view only
    missing_bits = [(cell["unit"], names.get(bit, "?")) for cell in cells for bit in cell["q"]
                    if not any(name in flops for name in candidates.get(bit, []))]
    unmatched = sorted(set(flops.values()) - set(taken))
    with open(out / "unmatched_flops.tsv", "w") as table:
        table.write("side\tname\tinternal_mw\ttotal_mw\n")
        for name in unmatched:
            table.write(f"final netlist only\t{name}\t{mw(instances[name][1]):.4f}\t{mw(instances[name][4]):.4f}\n")
        for unit, name in missing_bits:
            table.write(f"Yosys view only\t{name}\t-\t-\n")

    # every flip-flop of the final netlist is counted once
    every = sum(instances[name][1] for name in flops.values())
    counted = sum(cell["internal"] for cell in cells) + sum(instances[name][1] for name in unmatched)
    if abs(every - counted) > 1e-5:
        fail(f"flip-flop internal power {mw(every):.3f} mW, of which the tables hold {mw(counted):.3f} mW")

    ungated = sum(entry["internal"] for (_, _, kind), entry in plain.items() if kind == "every cycle")
    print(groups_summary)
    print(f"enable duty: {method}")
    print(f"enable duty: {len(large)} groups of {args.min_bits} bits or more, {sum(row['bits'] for row in large)} bits "
          f"and {sum(row['flops'] for row in large)} flip-flops of the final netlist, estimated saving "
          f"{mw(sum(row['saving'] for row in large)):.3f} mW (flip-flops "
          f"{mw(sum(row['saving'] - row['hold'] for row in large)):.3f}, hold cells "
          f"{mw(sum(row['hold'] for row in large)):.3f}); smaller groups "
          f"{mw(sum(row['saving'] for row in small)):.3f} mW")
    print(f"enable duty: flip-flops with no enable that load every cycle: "
          f"{sum(entry['flops'] for (_, _, kind), entry in plain.items() if kind == 'every cycle')}, internal "
          f"{mw(ungated):.3f} mW")
    print(f"enable duty: {checked} enables that are flip-flop outputs agree within {AGREEMENT} with the time their "
          f"flip-flop is high in the sign-off activity")
    print(f"enable duty: internal power of the {len(flops)} flip-flops of the final netlist {mw(every):.3f} mW: "
          f"groups {mw(sum(row['internal'] for row in rows)):.3f}, no enable "
          f"{mw(sum(entry['internal'] for entry in plain.values())):.3f}, final netlist only "
          f"{mw(sum(instances[name][1] for name in unmatched)):.3f}")
    print(f"enable duty: {len(unmatched)} flip-flops of the final netlist have no register in the Yosys view, and "
          f"{len(missing_bits)} register bits of the Yosys view have no flip-flop in the final netlist")
    print(f"enable duty: tables in {out}")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        sys.exit(f"enable duty: {error}")
