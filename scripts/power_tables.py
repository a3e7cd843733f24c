#!/usr/bin/env python3
"""Power by mode and the IR split of the integration notes, as reStructuredText tables."""

import argparse
import hashlib
import json
import re
import sys
import tomllib

# The specification's IR limit: 3% per rail at 1.25 times the storm's power
DROP_LIMIT_PCT = 3.0
STORM_MARGIN = 1.25

# Liberty groups of the analyses, in the rows of the table
PARTS = [("srams", "SRAMs, Liberty's own figure"),
         ("clock_tree", "clock tree"),
         ("registers", "registers"),
         ("logic", "other logic")]


def fail(message):
    print(f"power_tables: FAIL {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off of the layout")
parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the same layout")
parser.add_argument("--limits", default="signoff/chalkline_mmu.limits.toml")
parser.add_argument("--mode", action="append", default=[], help="NAME=power.json of one simulated mode")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    with open(args.report) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"cannot read the sign-off report: {error}")

# The report must be of the layout that the simulated modes ran on
layout_sha = sha256(args.layout_def)
report_defs = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
if not report_defs:
    fail(f"{args.report} names no DEF among its inputs")
if layout_sha not in report_defs.values():
    fail(f"{args.report} was made from {', '.join(report_defs)} with sha256 {', '.join(v[:12] for v in report_defs.values())}, "
         f"not from {args.layout_def} ({layout_sha[:12]})")

with open(args.limits, "rb") as stream:
    macro_mw = tomllib.load(stream)["power"]["macro_mw"]

# func from the sign-off's own power analysis of the workload's storm window.
# Its macro figure holds the specification's SRAM figure on top of Liberty's.
figures = report["figures"]
for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"):
    if key not in figures:
        fail(f"{args.report} has no figure {key}")
liberty_total = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
added = figures["power_mw"] - liberty_total
columns = {"func": {
    "srams": figures["macro_power_mw"] - added,
    "clock_tree": figures["clock_power_mw"],
    "registers": figures["sequential_power_mw"],
    "logic": figures["combinational_power_mw"] + figures["pad_power_mw"],
    "liberty": liberty_total,
    "added": added,
}}

# Simulated modes
macro_counts = None
for item in args.mode:
    name, _, path = item.partition("=")
    try:
        with open(path) as stream:
            result = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read the analysis of {name}: {error}")
    groups = result["groups_mw"]
    column = {part: groups[part]["total_mw"] for part, _ in PARTS}
    column["logic"] += groups["pads"]["total_mw"]
    column["liberty"] = groups["total"]["total_mw"]
    column["added"] = None
    columns[name] = column
    macro_counts = result["macros"]
    print(f"{name}: window {result['window_ps'][0]} to {result['window_ps'][1]} ps, "
          f"{result['annotated_pct']}% of pins annotated, layout {result['layout']}")

# The specification's SRAM figure, as sign-off counts it, goes to the memory test too
if macro_counts is None:
    fail("no simulated mode was given")
spec_sram = sum(count * macro_mw[master] for master, count in macro_counts.items())
if abs(spec_sram - added) > 0.05:
    fail(f"sign-off added {added:.2f} mW for the SRAMs, but {spec_sram:.2f} mW follow from the limits and the layout's macros")
if "mbist" in columns:
    columns["mbist"]["added"] = spec_sram

for name, column in columns.items():
    parts = sum(column[part] for part, _ in PARTS)
    if abs(parts - column["liberty"]) > 0.05:
        fail(f"{name}: the parts add up to {parts:.2f} mW against a Liberty total of {column['liberty']:.2f} mW")

modes = list(columns)
rows = [[label] + [f"{columns[mode][part]:.1f}" for mode in modes] for part, label in PARTS]
rows.append(["total from Liberty"] + [f"{columns[mode]['liberty']:.1f}" for mode in modes])
rows.append(["SRAMs, the specification's figure"]
            + [f"{columns[mode]['added']:.1f}" if columns[mode]["added"] is not None else "not added" for mode in modes])
rows.append(["total"] + [f"{columns[mode]['liberty'] + (columns[mode]['added'] or 0.0):.1f}" for mode in modes])
power_table = table(["part (mW)"] + [f"``{mode}``" for mode in modes], rows)

# IR split from the sign-off's static drop at the storm's power
ir = report["checks"].get("ir")
if ir is None:
    fail(f"{args.report} has no IR check")
if not figures.get("ir_drop_pct"):
    fail(f"{args.report} has no IR drop figure")
supply_v = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
limit_mv = DROP_LIMIT_PCT * supply_v * 10.0
rows = []
for item in ir["items"]:
    found = re.match(r"drop/(\w+)$", item["name"])
    value = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+)", item["text"])
    if not found or not value:
        continue
    rail = found.group(1)
    pct, where = float(value.group(1)), value.group(3)
    mv = pct * supply_v * 10.0
    rows.append([rail, f"{pct:.2f}% ({mv:.2f} mV)", f"{pct * STORM_MARGIN:.2f}% ({mv * STORM_MARGIN:.1f} mV)",
                 f"{DROP_LIMIT_PCT - pct * STORM_MARGIN:.2f}% ({limit_mv - mv * STORM_MARGIN:.1f} mV)", where])
if len(rows) < 2:
    fail(f"{args.report} holds {len(rows)} rail drops, expected VDD and VSS")
ir_table = table(["rail", "drop at the storm's power", f"at {STORM_MARGIN:g} times", "left to the chip", "worst point"], rows)
current_ma = STORM_MARGIN * figures["power_mw"] / supply_v

with open(args.out, "w") as stream:
    stream.write(power_table + "\n\n" + ir_table + "\n")
print(f"sign-off report {args.report}: {report.get('verdict')}, {figures['power_mw']:.2f} mW")
print(power_table)
print()
print(ir_table)
print(f"supply {supply_v:.3f} V, {current_ma:.0f} mA a rail at {STORM_MARGIN:g} times the storm's power")
