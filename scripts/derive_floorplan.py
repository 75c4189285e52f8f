#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import ROW_HEIGHT, SITE_WIDTH, flatten, number, read_lef_macros, read_netlist, read_settings, scan_twin


def fail(message):
    sys.exit(f"derive_floorplan: {message}")


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def macro_instances(cells, lef):
    found = {}
    for master, name in cells:
        if lef.get(master, {}).get("class", "").startswith("BLOCK"):
            found[name] = master
    return found


def find_macro(instances, stem):
    hits = [name for name in instances if re.match(rf"{re.escape(stem)}([./]|$)", name)]
    if len(hits) != 1:
        fail(f"{len(hits)} macro instances match {stem}: {hits}")
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="corr_slice")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef_macros(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} not in {args.netlist}")
    cells = list(flatten(modules, args.top))

    # area with every flip-flop as its scan twin
    cell_area = 0.0
    flops = 0
    unknown = set()
    macros = macro_instances(cells, lef)
    for master, name in cells:
        if name in macros:
            continue
        twin = scan_twin(master, lef)
        if twin:
            flops += 1
            master = twin
        if master not in lef:
            unknown.add(master)
            continue
        cell_area += lef[master]["width"] * lef[master]["height"]
    if unknown:
        fail(f"cells missing from the LEF files: {sorted(unknown)}")
    macro_area = sum(lef[m]["width"] * lef[m]["height"] for m in macros.values())

    # outline from the utilization at the aspect ratio
    utilization = number(settings, "CORE_UTILIZATION") / 100
    aspect = number(settings, "ASPECT_RATIO")
    margin_x = number(settings, "CORE_MARGIN_SITES") * SITE_WIDTH
    margin_y = number(settings, "CORE_MARGIN_ROWS") * ROW_HEIGHT
    core_target = (cell_area + macro_area) / utilization
    if "CORE_ROWS" in settings and "CORE_SITES" in settings:
        # the outline frozen at RTL freeze
        rows = round(number(settings, "CORE_ROWS"))
        sites = round(number(settings, "CORE_SITES"))
    else:
        # the die is aspect times as wide as it is high and the core sits inside it by the margins, so the die
        # height h solves aspect * h^2 - b * h + c = 0
        b = 2 * margin_x + 2 * aspect * margin_y
        c = 4 * margin_x * margin_y - core_target
        die_height = (b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
        rows = round((die_height - 2 * margin_y) / ROW_HEIGHT)
        die_height = rows * ROW_HEIGHT + 2 * margin_y
        sites = round((aspect * die_height - 2 * margin_x) / SITE_WIDTH)
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * margin_y
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * margin_x
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, die_width, die_height)

    # columns west to east
    halo = number(settings, "MACRO_HALO")
    min_channel = number(settings, "MIN_CHANNEL")
    min_row = number(settings, "MIN_ROW_WIDTH")
    columns = []
    for entry in settings["MACRO_COLUMNS"].split():
        parts = entry.split(":")
        north, south = find_macro(macros, parts[0]), find_macro(macros, parts[1])
        align = parts[2] if len(parts) > 2 else "west"
        width = max(lef[macros[north]]["width"], lef[macros[south]]["width"])
        columns.append({"north": north, "south": south, "align": align, "width": width})
    weights = [float(w) for w in settings["LOGIC_WEIGHTS"].split()]
    if len(weights) != len(columns) + 1:
        fail("LOGIC_WEIGHTS needs one weight for each logic region, columns plus one")
    free = core_width - sum(column["width"] for column in columns)
    gaps = [free * w / sum(weights) for w in weights]
    for end in (0, -1):
        if gaps[end] < min_row + halo:
            gaps[end] = 0.0
    for index, gap in enumerate(gaps[1:-1], 1):
        if gap < min_channel:
            fail(f"logic region {index} is {gap:.1f} um wide, under the {min_channel} um channel")
    x = core[0]
    for column, gap in zip(columns, gaps):
        x += gap
        column["x"] = snap(x - core[0], SITE_WIDTH) + core[0]
        x = column["x"] + column["width"]
    if columns[-1]["x"] + columns[-1]["width"] > core[2] + 1e-6:
        fail("the macro columns do not fit the core width")

    # rows of macros along the long edges, outer channels giving way first
    center_min = number(settings, "CENTER_CHANNEL")
    outer_rows = math.ceil(number(settings, "OUTER_CHANNEL") / ROW_HEIGHT - 1e-9)

    def stack(outer_rows):
        places = []
        for column in columns:
            north, south = column["north"], column["south"]
            height_north = lef[macros[north]]["height"]
            south_y = core[1] + outer_rows * ROW_HEIGHT
            north_y = core[1] + snap(core_height - outer_rows * ROW_HEIGHT - height_north, ROW_HEIGHT)
            center = north_y - (south_y + lef[macros[south]]["height"])
            places.append((north_y, south_y, center))
        return places

    while True:
        places = stack(outer_rows)
        narrowest = min(center for _, _, center in places)
        if narrowest >= center_min:
            break
        outer_rows -= 1
        if outer_rows * ROW_HEIGHT < min_channel:
            need = center_min + 2 * min_channel + max(
                lef[macros[c["north"]]]["height"] + lef[macros[c["south"]]]["height"] for c in columns)
            fail(f"core height {core_height:.2f} um leaves a center channel of {narrowest:.1f} um with "
                 f"{min_channel} um outer channels; the macros need a core at least {need:.1f} um high, "
                 f"so more cell area or a lower utilization")

    placements = []
    blockages = []
    depth = number(settings, "MOUTH_DEPTH")
    for column, (north_y, south_y, center) in zip(columns, places):
        spans = {}
        for row, name, y, orient in (("north", column["north"], north_y, "R0"), ("south", column["south"], south_y, "MX")):
            width = lef[macros[name]]["width"]
            x = column["x"]
            if width < column["width"] and column["align"] == "east":
                x = column["x"] + snap(column["width"] - width, SITE_WIDTH)
            height = lef[macros[name]]["height"]
            placements.append({"instance": name, "master": macros[name], "row": row, "x": round(x, 3),
                               "y": round(y, 3), "orient": orient, "width": width, "height": height})
            spans[row] = (x, x + width, y, y + height)

        # soft blockages at both mouths of each channel
        north, south = spans["north"], spans["south"]
        channels = [
            (max(north[0], south[0]), min(north[1], south[1]), south[3] + halo, north[2] - halo),
            (north[0], north[1], north[3] + halo, core[3]),
            (south[0], south[1], core[1], south[2] - halo),
        ]
        for x0, x1, y0, y1 in channels:
            if y1 - y0 <= 0 or x1 - x0 <= 2 * depth:
                continue
            blockages.append([round(x0, 3), round(y0, 3), round(x0 + depth, 3), round(y1, 3)])
            blockages.append([round(x1 - depth, 3), round(y0, 3), round(x1, 3), round(y1, 3)])

    core_area = core_width * core_height
    record = {
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "rows": rows,
        "sites": sites,
        "outline": "frozen" if "CORE_ROWS" in settings else "derived",
        "cell_area_um2": round(cell_area, 1),
        "flip_flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "utilization_pct": round(100 * (cell_area + macro_area) / core_area, 3),
        "aspect_ratio": round(die_width / die_height, 4),
        "outer_channel_um": round(outer_rows * ROW_HEIGHT, 2),
        "center_channel_um": round(min(center for _, _, center in places), 2),
        "logic_region_um": [round(g, 1) for g in gaps],
        "halo_um": halo,
        "macros": placements,
        "mouth_blockages": blockages,
    }
    Path(args.json).write_text(json.dumps(record, indent=2) + "\n")

    lines = [
        f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}",
        f"set macro_halo {halo}",
        "set macro_places {",
        *[f"  {{{p['instance']} {p['x']:.3f} {p['y']:.3f} {p['orient']}}}" for p in placements],
        "}",
        "set mouth_blockages {",
        *[f"  {{{' '.join(f'{v:.3f}' for v in b)}}}" for b in blockages],
        "}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"outline {record['outline']}, cells {cell_area / 1e6:.4f} mm2 ({flops} flip-flops as scan), macros {macro_area / 1e6:.4f} mm2, "
          f"die {die_width:.2f} x {die_height:.2f} um, utilization {record['utilization_pct']:.2f}%, "
          f"outer channels {record['outer_channel_um']} um, center channel at least {record['center_channel_um']} um")


if __name__ == "__main__":
    main()
