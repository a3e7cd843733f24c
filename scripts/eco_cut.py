#!/usr/bin/env python3
"""Cut registers out of a routed netlist for the ECO's functional comparison.

Each register whose name starts with one of the given prefixes is removed,
and the net that its output drove becomes an input port named after the
register, so that two netlists compare their logic around the same free
values. The scan outputs become inner wires, since the chains differ.

A register that only one netlist has gives a port that the other lacks, so
a list of further port names (--ports FILE) adds those as unused inputs.

Usage: eco_cut.py IN.v OUT.v CUT_LIST.txt [--ports FILE] PREFIX...
"""

import re
import sys


def main():
    source_path, out_path, list_path = sys.argv[1:4]
    prefixes = sys.argv[4:]
    extra = []
    if prefixes[:1] == ["--ports"]:
        extra = open(prefixes[1]).read().split()
        prefixes = prefixes[2:]
    text = open(source_path).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]

    statements = re.split(r"(?<=;)\n", body)
    kept = []
    inputs = []
    for statement in statements:
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", statement, re.S)
        if match and re.match(r"(SDF|DFF|ASYNC_DFF)", match.group(1)):
            name = match.group(2).lstrip("\\")
            if any(name.startswith(prefix) for prefix in prefixes):
                pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
                for pin in ("QN", "Q"):
                    if pin in pins and pins[pin].strip():
                        port = "cut_" + re.sub(r"\W", "_", name.split("$_")[0]) + "_" + pin
                        inputs.append((port, pins[pin].strip()))
                continue
        kept.append(statement)

    unused = [port for port in extra if port not in {p for p, _ in inputs}]
    header = header.rstrip()[:-2] + "".join(f",\n    {port}" for port in [p for p, _ in inputs] + unused) + ");"
    body = "\n".join(kept)
    body = re.sub(r"\boutput\s*\[19:0\]\s*scan_out\s*;", "wire [19:0] scan_out;", body, count=1)
    header = re.sub(r",\s*scan_out\b", "", header)
    declarations = "".join(f"\n input {port};" for port in [p for p, _ in inputs] + unused)
    body = body.replace("\n", declarations + "\n", 1)
    assignments = "".join(f" assign {net} = {port};\n" for port, net in inputs)
    body = body[:body.rindex("endmodule")] + assignments + body[body.rindex("endmodule"):]
    open(out_path, "w").write(header + body)
    with open(list_path, "w") as out:
        out.write("".join(f"{port}\n" for port in [p for p, _ in inputs] + unused))
    print(f"{out_path}: {len(inputs)} register outputs cut, {len(unused)} unused inputs added")


if __name__ == "__main__":
    main()
