#!/usr/bin/env python3
"""Signal wires across vertical cuts through the SRAM row of a routed DEF, against the tracks there."""

import argparse
import bisect
import collections
import os
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PARTS = ["below", "row", "above"]


def fail(message):
    sys.exit("cut_tracks: " + message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read %s: %s" % (path, getattr(error, "strerror", None) or error))


def read_lefs(paths):
    directions = {}
    macros = {}
    for path in paths:
        layer = macro = None
        in_obs = False
        obs_layer = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None:
                directions.setdefault(layer, words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "obs": []}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and in_obs and words[0] == "LAYER":
                obs_layer = words[1]
            elif macro and in_obs and words[0] == "RECT":
                macros[macro]["obs"].append((obs_layer, tuple(float(word) for word in words[1:5])))
            elif macro and words[0] == "END" and len(words) == 1:
                in_obs = False
            elif macro and words[0] == "END" and words[1] == macro:
                macro = None
    return directions, macros


def points_of(tokens):
    # Path points as DEF writes them: ( x y [ext] ), with * for the previous value
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif tokens[index] == "RECT":
            break
        else:
            index += 1
    return points


def paths_of(statement):
    # Pieces of a ROUTED statement: (layer, width or None, points)
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    pieces = []
    starts = [index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD")]
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(tokens)
        body = tokens[start + 1:end]
        if tokens[start] == "SHIELD" and body:
            body = body[1:]
        if not body:
            continue
        layer = body[0]
        width = int(body[1]) if len(body) > 1 and re.match(r"^\d+$", body[1]) else None
        pieces.append((layer, width, points_of(body)))
    return pieces


def read_def(path):
    lines = read_lines(path)
    units = None
    die = None
    tracks = {"X": collections.defaultdict(list), "Y": collections.defaultdict(list)}
    components = {}
    regions = {}
    wires = []
    stripes = []
    section = None
    statement = []
    net_use = None
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "TRACKS" and words[1] in tracks:
            start, count, step, layer = int(words[2]), int(words[4]), int(words[6]), words[words.index("LAYER") + 1]
            tracks[words[1]][layer].append((start, count, step))
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "REGIONS") and section is None:
            section = head
        elif head == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
            ended = True
        elif section == "REGIONS" and head == "-":
            numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
            regions[words[1]] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            statement.extend(words)
            if words[-1] == ";":
                if len(statement) > 2 and statement[0] == "-":
                    place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM")]
                    if place:
                        index = place[0]
                        components[statement[1].replace("\\", "")] = (
                            statement[2], int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                statement = []
        elif section in ("NETS", "SPECIALNETS"):
            if head == "-":
                statement = []
                net_use = None
            statement.append(line)
            if "USE" in words:
                net_use = words[words.index("USE") + 1]
            if words[-1] == ";":
                text = " ".join(statement)
                if net_use not in ("POWER", "GROUND") and section == "NETS":
                    for layer, _, points in paths_of(text):
                        for first, second in zip(points, points[1:]):
                            wires.append((layer, first, second, net_use == "CLOCK"))
                elif section == "SPECIALNETS":
                    for layer, width, points in paths_of(text):
                        if width:
                            for first, second in zip(points, points[1:]):
                                stripes.append((layer, width, first, second))
                statement = []
    if units is None or die is None or not ended:
        fail("%s is not a whole DEF (units, die area or END DESIGN missing)" % path)
    if not wires:
        fail("%s has no routed signal wires" % path)
    return units, die, tracks, components, regions, wires, stripes


def placed_macros(components, macro_lefs, units):
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in macro_lefs and macro_lefs[master]["size"]:
            width, height = (round(value * units) for value in macro_lefs[master]["size"])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((x, y, x + width, y + height, name, master))
    return sorted(macros)


def main():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", help="technology and SRAM LEF files")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(lef_dir, name) for name in
                        ("asap7_tech_1x_201209.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            fail("missing input %s" % path)

    directions, macro_lefs = read_lefs(lefs)
    units, die, tracks, components, _, wires, stripes = read_def(args.def_file)
    for layer in LAYERS:
        if layer not in directions:
            fail("layer %s has no direction in the LEF files" % layer)
        if directions[layer] == "HORIZONTAL" and not tracks["Y"][layer]:
            fail("layer %s has no TRACKS Y in %s" % (layer, args.def_file))

    macros = placed_macros(components, macro_lefs, units)
    if not macros:
        fail("no SRAM macros placed in %s" % args.def_file)

    # Cuts through the middle of each macro and of each channel between abutted pairs
    cuts = []
    for macro in macros:
        cuts.append(("through " + re.sub(r"\.u_sram\.u_macro$", "", macro[4]), (macro[0] + macro[2]) // 2,
                     macro[1], macro[3], macro))
    for left, right in zip(macros, macros[1:]):
        if right[0] - left[2] > 2 * units:
            cuts.append(("channel after " + re.sub(r"\.u_sram\.u_macro$", "", left[4]), (left[2] + right[0]) // 2,
                         min(left[1], right[1]), max(left[3], right[3]), None))
    cuts.sort(key=lambda cut: cut[1])
    positions = [cut[1] for cut in cuts]

    # Wires across each cut, by layer and part
    crossings = collections.defaultdict(int)
    clock = collections.Counter()
    for layer, (x1, y1), (x2, y2), is_clock in wires:
        if layer not in LAYERS or x1 == x2:
            continue
        low, high = min(x1, x2), max(x1, x2)
        for index in range(bisect.bisect_left(positions, low), bisect.bisect_left(positions, high)):
            name, x, row_low, row_high, _ = cuts[index]
            y = (y1 + y2) / 2
            part = "below" if y < row_low else ("above" if y > row_high else "row")
            crossings[index, layer, part] += 1
            if is_clock:
                clock[index] += 1

    # Tracks of each horizontal layer in each part, less those under macro obstructions and power stripes
    def track_ys(layer, low, high):
        ys = []
        for start, count, step in tracks["Y"][layer]:
            first = max(0, -(-(low - start) // step))
            last = min(count - 1, (high - start) // step)
            ys.extend(start + step * number for number in range(first, last + 1))
        return ys

    blocked = collections.defaultdict(list)
    for x1, y1, x2, y2, _, master in macros:
        for layer, (a, b, c, d) in macro_lefs[master]["obs"]:
            blocked[layer].append((x1 + round(a * units), y1 + round(b * units), x1 + round(c * units), y1 + round(d * units)))
    for layer, width, (x1, y1), (x2, y2) in stripes:
        if y1 == y2:
            blocked[layer].append((min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2))

    def available(layer, x, low, high):
        ys = track_ys(layer, low, high)
        shapes = [shape for shape in blocked[layer] if shape[0] <= x <= shape[2]]
        return sum(1 for y in ys if not any(shape[1] <= y <= shape[3] for shape in shapes))

    print("Signal wires across vertical cuts through the SRAM row of %s" % args.def_file)
    print("die %.2f x %.2f um; parts: below the row, the row (over the macro, or the channel between two), above the row"
          % ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
    print("tracks: TRACKS Y of the layer in the part, less those under macro obstructions and power stripes;"
          " vertical layers cross only with jogs")
    print()
    header = "%-34s %8s %-5s" % ("cut", "x um", "layer")
    for part in PARTS:
        header += " %21s" % ("%s used/tracks share" % part)
    print(header)
    totals = collections.defaultdict(lambda: [0, 0])
    for index, (name, x, row_low, row_high, _) in enumerate(cuts):
        spans = {"below": (die[1], row_low), "row": (row_low, row_high), "above": (row_high, die[3])}
        cut_used = cut_capacity = 0
        for layer in LAYERS:
            line = "%-34s %8.2f %-5s" % (name[:34], x / units, layer)
            for part in PARTS:
                used = crossings[index, layer, part]
                if directions[layer] == "HORIZONTAL":
                    capacity = available(layer, x, *spans[part])
                    share = "%5.1f%%" % (100.0 * used / capacity) if capacity else "    - "
                    line += " %7d/%-6d %6s" % (used, capacity, share)
                    totals[name.split()[0], layer, part][0] += used
                    totals[name.split()[0], layer, part][1] += capacity
                    cut_used += used
                    cut_capacity += capacity
                else:
                    line += " %7d/%-6s %6s" % (used, "-", "")
            print(line)
        wrong_way = sum(crossings[index, layer, part] for layer in LAYERS for part in PARTS
                        if directions[layer] != "HORIZONTAL")
        print("%-34s %8.2f all layers %d wires (%d of them clock, %d on vertical layers), horizontal tracks %d (%.1f%%);"
              " row y %.2f to %.2f um"
              % ("", x / units, cut_used + wrong_way, clock[index], wrong_way, cut_capacity,
                 100.0 * cut_used / cut_capacity, row_low / units, row_high / units))
    print()
    print("Sums over the cuts of each kind, horizontal layers")
    for kind in ("through", "channel"):
        for layer in LAYERS:
            if directions[layer] != "HORIZONTAL":
                continue
            line = "%-34s %8s %-5s" % (kind, "", layer)
            for part in PARTS:
                used, capacity = totals[kind, layer, part]
                share = "%5.1f%%" % (100.0 * used / capacity) if capacity else "    - "
                line += " %7d/%-6d %6s" % (used, capacity, share)
            print(line)


if __name__ == "__main__":
    main()
