#!/usr/bin/env python3
"""Cells of a routed layout by the step of the flow that made them."""

import argparse
import collections
import glob
import os
import re
import sys

# Name patterns of the cells that each step adds, in the order they are tried.
# Cells of the synthesized netlist keep their names through the flow, so they
# are matched first, by name.
CAUSES = [
    ("scan lockup latches and chain ends", r"^(scan_lockup_|scan_out_buffer_)"),
    ("scan_en tree", r"^se_tree_"),
    ("clock trunk and taps", r"^clk_(root|trunk|feed|tap)_?"),
    ("clock tree builder", r"^clkbuf_"),
    ("clock balance delay", r"^(clk_delay_|clk_route_delay_|clk_routed_delay_|cfg_clk_|tck_)"),
    ("hold repair", r"^hold\d+$"),
    ("setup repair (rebuffer, split)", r"^(rebuffer|split)\d+$"),
    ("slew, capacitance and fanout repair", r"^(load_slew|max_cap|max_length|wire|fanout)\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair gate clones and remaps", r"^(clone|remap|gate_clone)\d+$"),
]
PHYSICAL = r"^(FILLER_|TAP_|PHY_EDGE_|DECAP)"


def synthesized_names(netlist):
    names = set()
    pattern = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    return names


def master_areas(lef_dirs):
    areas = {}
    for directory in lef_dirs:
        for path in glob.glob(os.path.join(directory, "*.lef")):
            macro = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_def(path):
    components = {}
    nets = {}
    regions = {}
    units = 1000.0
    section = None
    net_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "REGIONS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "REGIONS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                x = y = None
                if "(" in words:
                    index = words.index("(")
                    x = float(words[index + 1]) / units
                    y = float(words[index + 2]) / units
                components[name] = (words[2], x, y)
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                regions[words[1]] = numbers[:4]
            elif section == "NETS":
                if words[0] == "-":
                    net_name = words[1]
                    nets[net_name] = []
                for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if net_name and pin[0] != "PIN":
                        nets[net_name].append(pin[0].replace("\\", ""))
                if ";" in words:
                    net_name = None
    return components, nets, regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("layout", help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", default=[], help="folder of LEF files for cell areas")
    parser.add_argument("--long", type=float, nargs=2, default=[50.0, 100.0], help="net spans in um counted as long")
    args = parser.parse_args()

    synthesized = synthesized_names(args.netlist)
    areas = master_areas(args.lef)
    components, nets, regions = read_def(args.layout)
    if not components or not nets:
        sys.exit("no components or nets read from " + args.layout)

    # Each repair buffer is put down where its driven net is long
    driven_span = {}
    for pins in nets.values():
        if len(pins) < 2:
            continue
        places = [components[name][1:] for name in pins if name in components and components[name][1] is not None]
        if len(places) < 2:
            continue
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        for name in pins:
            driven_span[name] = max(driven_span.get(name, 0.0), span)

    def place_of(x):
        for region, box in regions.items():
            if box[0] <= x <= box[2]:
                return region
        return "between"

    counts = collections.Counter()
    area = collections.Counter()
    long_nets = [collections.Counter(), collections.Counter()]
    where = collections.defaultdict(collections.Counter)
    physical = 0
    unknown = collections.Counter()
    for name, (master, x, y) in components.items():
        if re.match(PHYSICAL, name):
            physical += 1
            continue
        if master.startswith("fakeram"):
            cause = "SRAM macros"
        elif master.startswith("TIE"):
            cause = "tie cells for constant inputs"
        elif name in synthesized:
            cause = "synthesized netlist (flops, gates, clock gates)"
        else:
            cause = next((label for label, pattern in CAUSES if re.match(pattern, name)), None)
            if cause is None:
                unknown[re.sub(r"\d+", "N", name)[:48]] += 1
                cause = "other"
        counts[cause] += 1
        area[cause] += areas.get(master, 0.0)
        if x is not None:
            where[cause][place_of(x)] += 1
        for index, limit in enumerate(args.long):
            if driven_span.get(name, 0.0) >= limit:
                long_nets[index][cause] += 1

    removed = len(synthesized - set(components))
    total = sum(counts.values())
    order = ["SRAM macros", "synthesized netlist (flops, gates, clock gates)"] + [label for label, _ in CAUSES] + \
        ["tie cells for constant inputs", "other"]
    region_names = list(regions) + ["between"]
    print("Cells of %s" % args.layout)
    spans = ["span>=%d" % limit for limit in args.long]
    print("%-52s %6s %9s %9s %9s  %s" % ("cause", "cells", "area um2", spans[0], spans[1], " ".join("%8s" % r for r in region_names)))
    for cause in order:
        if counts[cause] == 0:
            continue
        print("%-52s %6d %9.1f %9d %9d  %s" % (cause, counts[cause], area[cause], long_nets[0][cause], long_nets[1][cause],
                                                " ".join("%8d" % where[cause][r] for r in region_names)))
    print("%-52s %6d %9.1f" % ("cells in the layout", total, sum(area.values())))
    print("%-52s %6d %9.1f" % ("logic cells, without the SRAMs", total - counts["SRAM macros"],
                                sum(area.values()) - area["SRAM macros"]))
    print("synthesized cells: %d, of which %d are no longer in the layout" % (len(synthesized), removed))
    print("physical cells (fill, decap, taps, row ends), not counted: %d" % physical)
    print("span>=N counts cells on a net whose pins span N um or more (half perimeter)")
    for pattern, number in unknown.most_common(10):
        print("other: %s %d" % (pattern, number))
    if sum(areas.get(master, 0.0) for master, _, _ in components.values()) == 0:
        sys.exit("no cell areas read: give --lef")


if __name__ == "__main__":
    main()
