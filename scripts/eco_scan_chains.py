#!/usr/bin/env python3
"""Scan chain description after the ECO's flops joined their chains.

Reads the description of the released layout and the insertions that the ECO
stage wrote ("chain end flop clock", end being head or tail), and writes the
description of the ECO layout: stages renumbered, polarities and inversion
recomputed, and the header's totals.

Usage: eco_scan_chains.py RELEASED.txt INSERTIONS.txt OUT.txt
"""

import re
import sys


def main():
    released, insertions_path, out_path = sys.argv[1:4]
    insertions = {}
    with open(insertions_path) as source:
        for line in source:
            if line.strip():
                chain, end, flop, clock = line.split()
                insertions.setdefault(int(chain), []).append((end, flop, clock))

    lines = open(released).read().split("\n")
    out = []
    chain = None
    order = None
    for line in lines:
        match = re.match(r"^chain (\d+)$", line)
        if match:
            chain = int(match.group(1))
        if chain is not None and line == "  order":
            order = []
            out.append(line)
            continue
        if order is not None:
            if line == "end":
                stages = [entry for entry in order]
                for end, flop, clock in insertions.get(chain, []):
                    entry = ("F", clock, flop)
                    if end == "head":
                        stages.insert(0, entry)
                    else:
                        stages.append(entry)
                stage = 0
                for kind, clock, name in stages:
                    polarity = "-" if stage % 2 else "+"
                    if kind == "L":
                        out.append(f"    {'L':>5} {polarity} {clock:<10} {name}")
                    else:
                        out.append(f"    {stage:5d} {polarity} {clock:<10} {name}")
                        stage += 1
                block_start = max(i for i, text in enumerate(out) if text == f"chain {chain}")
                for i in range(block_start, len(out)):
                    if out[i].startswith("  length"):
                        out[i] = f"  length     {stage}"
                    elif out[i].startswith("  inversion"):
                        out[i] = f"  inversion  {stage % 2}"
                out.append(line)
                order = None
                chain = None
                continue
            match = re.match(r"^ +(\d+|L) [+-] (\S+) +(\S+)$", line)
            if not match:
                raise SystemExit(f"{released}: unread order line: {line}")
            order.append(("L" if match.group(1) == "L" else "F", match.group(2), match.group(3)))
            continue
        out.append(line)

    text = "\n".join(out)
    lengths = [int(x) for x in re.findall(r"^  length +(\d+)$", text, re.M)]
    text = re.sub(r"^flops +\d+$", f"flops      {sum(lengths)}", text, count=1, flags=re.M)
    text = re.sub(r"^lengths +.*$", f"lengths    {min(lengths)} to {max(lengths)}", text, count=1, flags=re.M)
    text = text.replace("stitched after global placement", "stitched after global placement, with the ECO's flops", 1)
    with open(out_path, "w") as out_file:
        out_file.write(text)
    print(f"{out_path}: {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(len(v) for v in insertions.values())} flops inserted")


if __name__ == "__main__":
    main()
