#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--inset", type=float, default=0.8, help="distance of the point from the die edge, um")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    # the chip feeds the block at both ends of every strap
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for net in args.nets:
        record = re.search(rf"^\s*-\s+{re.escape(net)}\s.*?;\s*$", special, re.S | re.M)
        if not record:
            sys.exit(f"power_sources: no supply {net} in {args.def_file}")
        heights = set()
        for x0, y0, x1, y1 in re.findall(rf"(?:ROUTED|NEW)\s+{args.layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", record.group(0)):
            if int(x0) / units <= die[0] and x1 != "*" and int(x1) / units >= die[2]:
                heights.add(int(y0) / units)
        if not heights:
            sys.exit(f"power_sources: {net} has no {args.layer} strap from edge to edge")
        points = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for y in sorted(heights)
                  for x in (die[0] + args.inset, die[2] - args.inset)]
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
