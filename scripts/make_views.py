#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE_AREA = "0.06"


# The kit's Liberty limits the address and mask pins to 0.04 ns, which no cell meets at the slow corner, so repair
# would stop there. The copy gives every data and control input the design's own limit instead, so that repair
# sizes the drivers of all of them.
def relax_liberty(text, limit):
    out = []
    group = None
    dropped = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*(bus|pin)\s*\(\s*([A-Za-z_]\w*)", line)
        if start:
            group = start.group(2)
            out.append(line)
            if re.match(r"(addr|wmask|din|csb|web)\d", group):
                indent = re.match(r"\s*", line).group(0)
                out.append(f"{indent}    max_transition : {limit};\n")
            continue
        if group and re.match(r"(addr|wmask)\d", group) and re.match(r"\s*max_transition\s*:", line):
            dropped += 1
            continue
        out.append(line)
    return "".join(out), dropped


# The kit's LEF gives the inputs no gate area, so antenna repair would not protect the nets into the macros.
def add_gate_area(text):
    out = []
    pin = None
    added = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
            pin = None
    return "".join(out), added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin-slew", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        libs = sorted(Path(args.sram_dir, "lib").glob(f"{macro}_TT_*.lib"))
        lef = Path(args.sram_dir, "lef", f"{macro}.lef")
        if len(libs) != 1 or not lef.is_file():
            sys.exit(f"make_views: expected one typical Liberty and one LEF for {macro}")

        text, dropped = relax_liberty(libs[0].read_text(), args.pin_slew)
        if dropped == 0:
            sys.exit(f"make_views: no address or mask limit found in {libs[0]}")
        Path(out, f"{macro}.lib").write_text(text)

        text, added = add_gate_area(lef.read_text())
        if added == 0:
            sys.exit(f"make_views: no input pin found in {lef}")
        Path(out, f"{macro}.lef").write_text(text)
        print(f"{macro}: {dropped} pin limits replaced by {args.pin_slew} ns, {added} input pins given a gate area")


if __name__ == "__main__":
    main()
