#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from layout_views import read_lef_macros

MOVED_PIN = "samp_tvalid"
SUPPLY_LINES = 60


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match.group(0), match.group(1)


def records(body):
    return [r for r in re.split(r"(?<=;)\n(?=\s*- )", body.strip("\n")) if r.strip()]


def rebuild(name, kept):
    body = "\n".join(r.rstrip("\n") for r in kept)
    return f"{name} {len(kept)} ;\n{body}\nEND {name}\n"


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


if __name__ == "__main__":
    main()
