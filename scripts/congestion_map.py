#!/usr/bin/env python3
"""Global-route overflow and routed track use of a layout, by region and as a picture."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from cut_tracks import placed_macros, read_def, read_lefs

HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]
REGION_ORDER = ["main region", "checker region", "strip below the row", "SRAM row, over the macros",
                "SRAM row, channels", "strip above the row", "between, beside the row"]


def fail(message):
    sys.exit("congestion_map: " + message)


def read_report(path):
    if not os.path.isfile(path):
        fail("missing congestion report %s" % path)
    entries = []
    direction = figures = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^violation type: (Horizontal|Vertical) congestion$", text)
        if match:
            direction = match.group(1)
            continue
        if text.startswith("srcs:"):
            continue
        match = re.match(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", text)
        if match:
            figures = tuple(int(value) for value in match.groups())
            continue
        match = re.match(r"^bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", text)
        if match and direction and figures:
            entries.append((direction, tuple(float(match.group(index)) for index in range(1, 5)), figures, match.group(5)))
            direction = figures = None
            continue
        fail("%s:%d: line not understood: %s" % (path, number, text[:80]))
    return entries


def layer_table(path):
    # The last final congestion table that the global route printed
    if not os.path.isfile(path):
        fail("missing global route log %s" % path)
    lines = open(path).read().split("\n")
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail("%s holds no final congestion report" % path)
    table = []
    for line in lines[starts[-1] + 1:]:
        words = line.split()
        if words and re.match(r"^(M\d+|Total)$", words[0]):
            table.append(line.rstrip())
            if words[0] == "Total":
                break
    if not table or not table[-1].split()[0] == "Total":
        fail("%s: final congestion table not read" % path)
    return lines[starts[-1] + 1].rstrip(), table


def main():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("--log", help="log of the global route, for its table by layer")
    parser.add_argument("--out", help="picture to write (PNG)")
    parser.add_argument("--bin", type=float, default=3.24, help="bin of the picture in um")
    parser.add_argument("--lef", action="append", help="technology and SRAM LEF files")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(lef_dir, name) for name in
                        ("asap7_tech_1x_201209.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            fail("missing input %s" % path)

    entries = read_report(args.report)
    _, macro_lefs = read_lefs(lefs)
    units, die, tracks, components, regions, wires, _ = read_def(args.def_file)
    macros = [tuple(value / units for value in macro[:4]) for macro in placed_macros(components, macro_lefs, units)]
    if not macros:
        fail("no SRAM macros placed in %s" % args.def_file)
    boxes = {name: tuple(value / units for value in box) for name, box in regions.items()}
    main_box = next((box for name, box in boxes.items() if "main" in name), None)
    check_box = next((box for name, box in boxes.items() if "check" in name), None)
    if not main_box or not check_box:
        fail("regions of both copies not found in %s (found %s)" % (args.def_file, ", ".join(boxes) or "none"))
    row = (min(box[0] for box in macros), min(box[1] for box in macros),
           max(box[2] for box in macros), max(box[3] for box in macros))

    def region_of(x, y):
        if main_box[0] <= x <= main_box[2]:
            return "main region"
        if check_box[0] <= x <= check_box[2]:
            return "checker region"
        if row[0] <= x <= row[2]:
            if y < row[1]:
                return "strip below the row"
            if y > row[3]:
                return "strip above the row"
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                return "SRAM row, over the macros"
            return "SRAM row, channels"
        return "between, beside the row"

    # Overflowing gcells by region and direction
    counts = collections.defaultdict(lambda: [0, 0])
    for direction, (x1, y1, x2, y2), (capacity, usage, excess), _ in entries:
        cell = counts[region_of((x1 + x2) / 2, (y1 + y2) / 2), direction]
        cell[0] += 1
        cell[1] += excess
    print("Global-route overflow of %s on the layout %s" % (args.report, args.def_file))
    print("SRAM row x %.1f to %.1f um, y %.1f to %.1f um; main region x %.1f to %.1f, checker region x %.1f to %.1f"
          % (row[0], row[2], row[1], row[3], main_box[0], main_box[2], check_box[0], check_box[2]))
    print("%-28s %16s %16s" % ("region", "horizontal", "vertical"))
    print("%-28s %16s %16s" % ("", "gcells/tracks", "gcells/tracks"))
    totals = collections.defaultdict(lambda: [0, 0])
    for region in REGION_ORDER:
        line = "%-28s" % region
        for direction in ("Horizontal", "Vertical"):
            gcells, excess = counts[region, direction]
            totals[direction][0] += gcells
            totals[direction][1] += excess
            line += " %16s" % ("%d/%d" % (gcells, excess))
        print(line)
    print("%-28s %16s %16s" % ("total", "%d/%d" % tuple(totals["Horizontal"]), "%d/%d" % tuple(totals["Vertical"])))
    if args.log:
        header, table = layer_table(args.log)
        print()
        print("By layer, from %s:" % args.log)
        print(header)
        for line in table:
            print(line)

    if not args.out:
        return

    # Routed track use in bins, by direction
    size = args.bin
    columns = int((die[2] - die[0]) / units / size) + 1
    rows = int((die[3] - die[1]) / units / size) + 1
    length = {kind: [[0.0] * columns for _ in range(rows)] for kind in ("H", "V")}
    for layer, (x1, y1), (x2, y2), _ in wires:
        kind = "H" if layer in HORIZONTAL else "V" if layer in VERTICAL else None
        if kind is None:
            continue
        x1, y1, x2, y2 = x1 / units, y1 / units, x2 / units, y2 / units
        if kind == "H" and y1 == y2 and x1 != x2:
            low, high = min(x1, x2), max(x1, x2)
            line = length[kind][min(rows - 1, int(y1 / size))]
            for column in range(int(low / size), min(columns - 1, int(high / size)) + 1):
                line[column] += max(0.0, min(high, (column + 1) * size) - max(low, column * size))
        elif kind == "V" and x1 == x2 and y1 != y2:
            low, high = min(y1, y2), max(y1, y2)
            column = min(columns - 1, int(x1 / size))
            for number in range(int(low / size), min(rows - 1, int(high / size)) + 1):
                length[kind][number][column] += max(0.0, min(high, (number + 1) * size) - max(low, number * size))
    pitch = {}
    for axis, layers in (("Y", HORIZONTAL), ("X", VERTICAL)):
        for layer in layers:
            if not tracks[axis][layer]:
                fail("layer %s has no TRACKS %s in %s" % (layer, axis, args.def_file))
            pitch[layer] = min(step for _, _, step in tracks[axis][layer]) / units
    capacity = {"H": size * sum(size / pitch[layer] for layer in HORIZONTAL),
                "V": size * sum(size / pitch[layer] for layer in VERTICAL)}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    height = (die[3] - die[1]) / units
    gap = 12.0
    levels = [0xfff3b0, 0xffc04d, 0xff7a00, 0xe03000, 0x8b0000]
    layer_index = {}

    def shape_layer(name):
        if name not in layer_index:
            layer_index[name] = layout.layer(len(layer_index) + 1, 0)
        return layer_index[name]

    panels = ["global-route overflow in %s, tracks per %.2f um bin: 1, 2-3, 4-7, 8-15, 16 or more"
              % (os.path.basename(args.report), size),
              "routed wires on M2, M4 and M6, share of their tracks by pitch: 15, 30, 45, 60, 75% or more",
              "routed wires on M3, M5 and M7, share of their tracks by pitch: 15, 30, 45, 60, 75% or more"]
    for panel, title in enumerate(panels):
        offset = (len(panels) - 1 - panel) * (height + gap)
        top.shapes(shape_layer("frame")).insert(db.DBox(die[0] / units, offset, die[2] / units, offset + height))
        top.shapes(shape_layer("text")).insert(db.DText(title, db.DTrans(db.DVector(0, offset + height + 2))))
        if panel == 0:
            excess = collections.defaultdict(int)
            for _, (x1, y1, x2, y2), (_, _, amount), _ in entries:
                excess[int((x1 + x2) / 2 / size), int((y1 + y2) / 2 / size)] += amount
            for (column, number), amount in excess.items():
                level = 0 if amount <= 1 else 1 if amount <= 3 else 2 if amount <= 7 else 3 if amount <= 15 else 4
                top.shapes(shape_layer("level%d" % level)).insert(
                    db.DBox(column * size, offset + number * size, (column + 1) * size, offset + (number + 1) * size))
        else:
            kind = "H" if panel == 1 else "V"
            for number in range(rows):
                for column in range(columns):
                    share = length[kind][number][column] / capacity[kind]
                    if share < 0.15:
                        continue
                    level = min(4, int((share - 0.15) / 0.15))
                    top.shapes(shape_layer("level%d" % level)).insert(
                        db.DBox(column * size, offset + number * size, (column + 1) * size, offset + (number + 1) * size))
        for box in macros:
            top.shapes(shape_layer("macro")).insert(db.DBox(box[0], offset + box[1], box[2], offset + box[3]))
        for box in (main_box, check_box):
            top.shapes(shape_layer("region")).insert(db.DBox(box[0], offset + box[1], box[2], offset + box[3]))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = {"frame": (0x000000, 1, 1), "macro": (0x404040, 5, 2), "region": (0x3b7dd8, 1, 2), "text": (0x000000, 0, 1)}
    for level, color in enumerate(levels):
        styles["level%d" % level] = (color, 0, 0)
    for name in ["level%d" % level for level in range(len(levels))] + ["macro", "region", "frame", "text"]:
        if name not in layer_index:
            continue
        color, pattern, width = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (layout.get_info(layer_index[name]).layer, index + 1)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "3")
    view.max_hier()
    view.zoom_fit()
    width = 2000
    total = len(panels) * height + (len(panels) - 1) * gap + 6
    view.save_image(args.out, width, int(width * total / ((die[2] - die[0]) / units)) + 20)
    print()
    print("picture %s" % args.out)


if __name__ == "__main__":
    main()
