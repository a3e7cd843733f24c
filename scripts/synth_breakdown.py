#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit and kind, and the enabled flops that no clock gate covers."""

import argparse
import collections
import glob
import os
import re
import sys

KINDS = ["flops", "enable muxes", "QN inverters", "clock gates", "SRAMs", "other logic"]
SEVERAL = "(several units)"


def fail(message):
    sys.exit("synth_breakdown: " + message)


def pin_directions(lef_dir):
    directions = collections.defaultdict(dict)
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        fail("no LEF files in %s" % lef_dir)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{} ")
    names = []
    for part in text.split(","):
        part = part.strip()
        if part and not re.match(r"^\d+'[bhd]", part):
            names.append(part.lstrip("\\"))
    return names


def read_netlist(path):
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read netlist %s: %s" % (path, error.strerror))
    instances = {}
    start = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*$")
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    module = ended = False
    current = None
    body = []
    with handle:
        try:
            lines = handle.readlines()
        except UnicodeDecodeError:
            fail("%s is not a text netlist" % path)
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = True
                continue
            if words[0] == "endmodule":
                if current:
                    fail("%s:%d: instance %s is not closed" % (path, number, current[1]))
                ended = True
                continue
            if words[0] == "assign":
                fail("%s:%d: assign statements are not handled" % (path, number))
            if current is None:
                match = start.match(line)
                if match and match.group(1) not in ("input", "output", "wire", "inout"):
                    current = (match.group(1), match.group(2).lstrip("\\"))
                    body = []
                continue
            body.append(line)
            if line.strip().endswith(");"):
                pins = {pin: net_names(nets) for pin, nets in connection.findall("".join(body))}
                instances[current[1]] = (current[0], pins)
                current = None
    if not module or not ended:
        fail("%s is truncated: %s" % (path, "no module line" if not module else "no endmodule"))
    if not instances:
        fail("no cell instances in %s" % path)
    return instances


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"),
                        help="folder of the kit's and the SRAMs' LEF files, for pin directions")
    parser.add_argument("--banks", type=int, default=40, help="largest banks printed one a line")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    instances = read_netlist(args.netlist)

    # Drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            fail("cell %s of %s has no LEF in %s" % (cell, name, args.lef))
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail("pin %s of %s (%s) is not in its LEF" % (pin, name, cell))
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_flop(cell):
        return cell.startswith(("DFF", "SDF", "DHL", "DLL"))

    def is_inverter(cell):
        return cell.startswith("INV")

    def is_mux(cell):
        return re.match(r"^(AO|OA|AOI|OAI|MUX)\d", cell) is not None

    def output_net(name):
        cell, pins = instances[name]
        return next(net for pin, nets in pins.items() if directions[cell].get(pin) == "OUTPUT" for net in nets)

    flops = [name for name, (cell, _) in instances.items() if is_flop(cell)]
    kind = {}
    owner = {}
    for name, (cell, _) in instances.items():
        if is_flop(cell):
            kind[name] = "flops"
        elif cell.startswith("ICG"):
            kind[name] = "clock gates"
        elif "_ASAP7_" not in cell:
            kind[name] = "SRAMs"
        if name in kind:
            owner[name] = unit_of(name)

    # QN inverters
    flop_of_q = {}
    for flop in flops:
        qn = instances[flop][1].get("QN", [None])[0]
        if qn is None:
            continue
        flop_of_q[qn] = (flop, 0)
        for load, _ in loads[qn]:
            if is_inverter(instances[load][0]):
                kind[load] = "QN inverters"
                owner[load] = unit_of(flop)
                flop_of_q[output_net(load)] = (flop, 1)

    # Enable muxes and their hold term
    def canonical(net):
        polarity = 0
        while net in driver and instances[driver[net][0]][0].startswith(("INV", "BUF")):
            cell, pins = instances[driver[net][0]]
            if cell.startswith("INV"):
                polarity ^= 1
            net = next(nets[0] for pin, nets in pins.items() if directions[cell].get(pin) == "INPUT")
        return net, polarity

    def clock_gated(flop):
        clock = instances[flop][1].get("CLK", [None])[0]
        return clock in driver and instances[driver[clock][0]][0].startswith("ICG")

    enable_of = {}
    for flop in flops:
        cell, pins = instances[flop]
        data = pins.get("D", [None])[0]
        if data not in driver:
            continue
        gate = driver[data][0]
        gate_cell, gate_pins = instances[gate]
        if not is_mux(gate_cell):
            continue
        own = [pin for pin, nets in gate_pins.items() if nets and flop_of_q.get(nets[0], (None,))[0] == flop]
        if not own:
            continue
        kind[gate] = "enable muxes"
        owner[gate] = unit_of(flop)
        group = own[0][0]
        hold = sorted(canonical(nets[0])[0] for pin, nets in gate_pins.items()
                      if pin != own[0] and pin[0] == group and directions[gate_cell].get(pin) == "INPUT" and nets)
        enable_of[flop] = (" ".join(hold) or "(none)", clock_gated(flop))

    # Other logic takes the unit of the registers, clock gates and SRAMs that it feeds, or else of those that feed it
    def reach(start, step):
        found = {}
        for origin in start:
            if origin in found:
                continue
            stack = [(origin, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    units = set()
                    for neighbour in step(name):
                        units |= {owner[neighbour]} if neighbour in owner else found.get(neighbour, set())
                    found[name] = units
                    continue
                if name in found:
                    continue
                found[name] = set()
                stack.append((name, True))
                stack.extend((neighbour, False) for neighbour in step(name)
                             if neighbour not in owner and neighbour not in found)
        return found

    def fanout(name):
        cell, pins = instances[name]
        return [load for pin, nets in pins.items() if directions[cell].get(pin) == "OUTPUT"
                for net in nets for load, _ in loads[net]]

    def fanin(name):
        cell, pins = instances[name]
        return [driver[net][0] for pin, nets in pins.items() if directions[cell].get(pin) == "INPUT"
                for net in nets if net in driver]

    logic = [name for name in instances if name not in kind]
    forward = reach(logic, fanout)
    backward = reach(logic, fanin)
    for name in logic:
        kind[name] = "other logic"
        if len(forward[name]) == 1:
            owner[name] = next(iter(forward[name]))
        elif len(backward[name]) == 1:
            owner[name] = next(iter(backward[name]))
        else:
            owner[name] = SEVERAL

    # Table
    table = collections.defaultdict(collections.Counter)
    for name in instances:
        table[owner[name]][kind[name]] += 1
    units = sorted((unit for unit in table if unit != SEVERAL), key=lambda unit: -sum(table[unit].values()))
    if SEVERAL in table:
        units.append(SEVERAL)
    print("Cells of %s by unit and kind" % args.netlist)
    print("%-20s %s %8s" % ("unit", " ".join("%12s" % label for label in KINDS), "total"))
    totals = collections.Counter()
    for unit in units:
        totals.update(table[unit])
        print("%-20s %s %8d" % (unit, " ".join("%12d" % table[unit][label] for label in KINDS), sum(table[unit].values())))
    print("%-20s %s %8d" % ("total", " ".join("%12d" % totals[label] for label in KINDS), sum(totals.values())))
    if sum(totals.values()) != len(instances):
        fail("table holds %d cells, netlist %d" % (sum(totals.values()), len(instances)))

    # Enabled flops on an ungated clock, by the nets of the hold term
    gated = sum(1 for _, behind in enable_of.values() if behind)
    banks = collections.defaultdict(list)
    for flop, (enable, behind) in enable_of.items():
        if not behind:
            banks[enable].append(flop)
    print()
    named = sum(1 for flop in flops if re.search(r"\$_S?DFFS?R?E_", flop))
    behind_gate = sum(1 for flop in flops if clock_gated(flop))
    print("flops %d: behind a clock gate %d, on an ungated clock with an enable mux %d in %d banks"
          % (len(flops), behind_gate, len(enable_of) - gated, len(banks)))
    print("enable muxes behind a clock gate %d; flops that synthesis names as enabled ($_DFFE_, $_SDFFE_ and the like) %d"
          % (gated, named))
    sizes = collections.Counter()
    for members in banks.values():
        size = len(members)
        sizes["1" if size == 1 else "2-7" if size < 8 else "8-31" if size < 32 else "32+"] += size
    print("flops in banks of 1: %d, 2 to 7: %d, 8 to 31: %d, 32 or more: %d"
          % (sizes["1"], sizes["2-7"], sizes["8-31"], sizes["32+"]))
    print()
    print("%6s  %-18s  %s" % ("flops", "hold term", "registers"))
    ordered = sorted(banks.items(), key=lambda item: (-len(item[1]), item[0]))
    for enable, members in ordered[:args.banks]:
        registers = collections.Counter(re.sub(r"(\[\d+\])?\$_\w+$", "", member) for member in members)
        names = ", ".join(sorted(registers)[:3]) + (" and %d more" % (len(registers) - 3) if len(registers) > 3 else "")
        print("%6d  %-18s  %s" % (len(members), enable, names))
    if len(ordered) > args.banks:
        print("%d smaller banks with %d flops not listed" % (len(ordered) - args.banks,
                                                             sum(len(members) for _, members in ordered[args.banks:])))


if __name__ == "__main__":
    main()
