#!/usr/bin/env python3
"""Hold endpoints of a sign-off run, counted by hop between units."""

import argparse
import collections
import pathlib
import re
import sys

UNIT = [
    (r"^(u_main|u_check)\.(u_[a-z_]+|g_port|g_table|s\d|[a-z_]+)", lambda m: f"{m[1]}.{m[2]}"),
    (r"^(u_hold|u_input_delay|u_reset_delay)\.([a-z]+\d?)", lambda m: f"{m[1]}.{m[2]}"),
    (r"^(u_[a-z_]+)", lambda m: m[1]),
    (r"^(scan_lockup)", lambda m: m[1]),
]


def unit(pin):
    name = pin.split("/")[0]
    for pattern, label in UNIT:
        match = re.match(pattern, name)
        if match:
            return label(match)
    if "/" not in pin:
        return "port"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder of one run")
    parser.add_argument("--margin", type=float, default=0.020, help="slack in ns under which an end counts as near")
    parser.add_argument("--top", type=int, default=15, help="hops to print, the most near ends first")
    args = parser.parse_args()

    tables = sorted(args.timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"hold_hops: no */*/sta.tsv under {args.timing}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        hops = collections.defaultdict(lambda: [0, 0, None])
        ends = 0
        with table.open() as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) < 7:
                    sys.exit(f"hold_hops: {table}:{number}: a hold line with {len(fields)} fields")
                try:
                    slack = float(fields[4])
                except ValueError:
                    sys.exit(f"hold_hops: {table}:{number}: slack {fields[4]!r} is not a number")
                hop = hops[(unit(fields[6]), unit(fields[5]))]
                hop[0] += 1
                hop[1] += slack < args.margin
                hop[2] = slack if hop[2] is None else min(hop[2], slack)
                ends += 1
        if ends == 0:
            sys.exit(f"hold_hops: {table} holds no hold slack")
        near = sum(hop[1] for hop in hops.values())
        worst = min(hop[2] for hop in hops.values())
        print(f"{mode} {corner}: {ends} hold ends, {near} under {args.margin * 1000:.0f} ps, worst {worst * 1000:.1f} ps")
        ranked = sorted(hops.items(), key=lambda item: (-item[1][1], item[1][2]))
        for (start, end), (count, close, least) in ranked[: args.top]:
            print(f"  {start:28s} -> {end:28s} {count:6d} ends {close:6d} near  worst {least * 1000:7.1f} ps")


if __name__ == "__main__":
    main()
