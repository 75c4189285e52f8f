#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from layout_views import read_lef_macros

MOVED_PIN = "samp_tvalid"
SUPPLY_LINES = 60
KIT = "sky130_fd_sc_hd__"
SCAN_FLOP = KIT + "sdfxtp_1"


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match.group(0), match.group(1)


def records(body):
    return [r for r in re.split(r"(?<=;)\n(?=\s*- )", body.strip("\n")) if r.strip()]


def rebuild(name, kept):
    body = "\n".join(r.rstrip("\n") for r in kept)
    return f"{name} {len(kept)} ;\n{body}\nEND {name}\n"


def scan_case(text, macros, stages, extra_loads=None):
    """The layout with short scan chains of two flip-flops each, except where stages gives a chain's own list of
    (instance, master, input pin, output pin). An output pin of None leaves that output unconnected, and
    extra_loads adds (instance, master, pin) loads to a net by name."""
    extra_loads = dict(extra_loads or {})
    chains = sorted(int(index) for index in re.findall(r"^\s*- scan_in\[(\d+)\] \+ NET", text, re.M))
    components = []
    nets = []

    def close(net, loads):
        for instance, master, pin in extra_loads.pop(net, []):
            components.append(f"    - {instance} {master} ;")
            loads.append(f"( {instance} {pin} )")
        nets.append(f"    - {net} {' '.join(loads)} + USE SIGNAL ;")

    for chain in chains:
        path = stages.get(chain, [(f"scan_flop_{chain}_{index}", SCAN_FLOP, "SCD", "Q") for index in range(2)])
        net = f"scan_in[{chain}]"
        loads = [f"( PIN {net} )"]
        for step, (instance, master, input_pin, output_pin) in enumerate(path):
            components.append(f"    - {instance} {master} ;")
            loads.append(f"( {instance} {input_pin} )")
            close(net, loads)
            if output_pin is None:
                net, loads = f"{instance}_open", []
                continue
            net = f"scan_out[{chain}]" if step == len(path) - 1 else f"{instance}_{output_pin}"
            loads = [f"( {instance} {output_pin} )"]
        loads.append(f"( PIN scan_out[{chain}] )")
        close(net, loads)
    if extra_loads:
        sys.exit(f"make_floorplan_cases: no scan net {sorted(extra_loads)} for the extra loads")

    whole, _ = section(text, "COMPONENTS")
    text = text.replace(whole, rebuild("COMPONENTS", macros + components))
    whole, _ = section(text, "NETS")
    return text.replace(whole, rebuild("NETS", nets))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    blocks = {name for name, m in read_lef_macros(args.lef).items() if m["class"].startswith("BLOCK")}
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]

    # the cases keep rows, macros, pins and blockages; cells and nets are dropped and the supplies cut short
    # to keep them small
    whole, body = section(text, "COMPONENTS")
    macros = [r for r in records(body) if re.match(r"\s*-\s+\S+\s+(\S+)", r).group(1) in blocks]
    text = text.replace(whole, rebuild("COMPONENTS", macros))
    whole, body = section(text, "SPECIALNETS")
    supplies = []
    for record in records(body):
        lines = record.rstrip(" ;\n").split("\n")
        supplies.append("\n".join(lines[:SUPPLY_LINES]) + " ;")
    text = text.replace(whole, rebuild("SPECIALNETS", supplies))
    whole, _ = section(text, "NETS")
    text = text.replace(whole, "NETS 0 ;\nEND NETS\n")
    whole, body = section(text, "PINS")
    pins = []
    for record in records(body):
        if "+ SPECIAL" in record:
            lines = record.rstrip(" ;\n").split("\n")
            record = "\n".join(lines[:3]) + "\n" + [l for l in lines if "PLACED" in l or "FIXED" in l][0] + " ;"
        pins.append(record)
    text = text.replace(whole, rebuild("PINS", pins))

    header = f"# written by tests/make_floorplan_cases.py from {Path(args.def_file).name}\n"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    Path(out, "placed.def").write_text(header + text)

    # the same layout with one west pin on the north edge
    pattern = rf"(- {MOVED_PIN} \+ NET .*?\+ (?:PLACED|FIXED) \()\s*-?\d+\s+-?\d+\s*(\) )(\w+)"
    north = f" {die[2] // 2 // units * units + 170} {die[3] - 400} "
    moved, count = re.subn(pattern, lambda m: m.group(1) + north + m.group(2) + "N", text, flags=re.S)
    if count != 1:
        sys.exit(f"make_floorplan_cases: pin {MOVED_PIN} not found")
    Path(out, "moved_pin.def").write_text(header + f"# {MOVED_PIN} moved to the north edge on purpose\n" + moved)

    # scan chains with the buffers that the back end puts on scan nets, cells unplaced
    through = {0: [("scan_bufbuf", KIT + "bufbuf_8", "A", "X"), ("scan_flop_0_0", SCAN_FLOP, "SCD", "Q"),
                   ("scan_delay", KIT + "dlygate4sd3_1", "A", "X"), ("scan_bufinv", KIT + "bufinv_8", "A", "Y"),
                   ("scan_flop_0_1", SCAN_FLOP, "SCD", "Q")]}
    antenna = {"scan_flop_0_0_Q": [("scan_antenna_load", KIT + "buf_1", "A")]}
    Path(out, "scan_through.def").write_text(
        header + "# chain 0 passes a bufbuf, a delay cell and an inverting buffer, with an antenna load buffer on one net\n"
        + scan_case(text, macros, through, antenna))
    cut = {1: [("scan_flop_1_0", SCAN_FLOP, "SCD", "Q"), ("scan_cut_buffer", KIT + "buf_2", "A", None),
               ("scan_flop_1_1", SCAN_FLOP, "SCD", "Q")]}
    Path(out, "scan_cut.def").write_text(
        header + "# chain 1 cut on purpose by a buffer with no output net\n" + scan_case(text, macros, cut))


if __name__ == "__main__":
    main()
