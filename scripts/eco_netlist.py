#!/usr/bin/env python3
"""Give a netlist synthesized from the ECO's RTL the scan structure of a routed layout.

The layout's scan flops, chains, lockup latches and scan outputs were made by
the layout's own scripts, so the synthesized netlist has none of them. Read
against the layout as it stands, every scan flop would turn back into a plain
flop. This script writes a copy of the new netlist in which each register that
the layout holds has the layout's cell and its scan inputs, the lockup latches
stand as in the layout, and each scan output is driven by the end of its chain.
Buffers, the clock tree and the scan-enable tree are left out: they only
repeat a signal, and the netlist update keeps them where the signal stays.

Some endpoints keep the layout's own cone instead of the new netlist's (each
given as INSTANCE/PIN after the four files). The netlist update proves most
unchanged logic equal to the layout's and keeps it, but where its solver gives
up, it rebuilds the cone in the new netlist's form. Given the layout's cone
under the layout's names, it finds the same cells and keeps them.

Usage: eco_netlist.py NEW.v LAYOUT_CONNECTIONS.txt OUT.v REPORT.txt [INSTANCE/PIN...]
"""

import re
import sys

REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DLL", "DHL", "ICG")
REPEATER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")


def is_register(cell):
    return cell.startswith(REGISTER_PREFIXES)


def base_name(name):
    """A register's name without the suffix that synthesis adds for its kind."""
    return name.split("$_", 1)[0]


def read_netlist(path):
    header = []
    wires = []
    instances = []
    tail = []
    state = "header"
    current = None
    with open(path) as source:
        for line in source:
            if state == "header":
                if line.startswith("  wire ") or re.match(r"^  \w+ (\\\S+|\w+)\s+\($", line):
                    state = "body"
                else:
                    header.append(line)
                    continue
            if line.startswith("  wire "):
                wires.append(line)
                continue
            match = re.match(r"^  (\w+) (\\\S+|\w+)\s+\($", line)
            if match:
                current = [match.group(1), match.group(2).lstrip("\\"), []]
                instances.append(current)
                continue
            match = re.match(r"^    \.(\w+)\((.*)\),?$", line)
            if match and current is not None:
                current[2].append([match.group(1), match.group(2)])
                continue
            if line.strip() == ");":
                current = None
                continue
            if line.startswith("endmodule"):
                tail.append(line)
                continue
            if line.strip():
                raise SystemExit(f"{path}: unread line: {line.rstrip()}")
    return header, wires, instances, tail


def read_layout(path):
    instances = {}
    ports = {}
    drivers = {}
    loads = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "I":
                name = fields[1].replace("\\", "")
                pins = {}
                outputs = set()
                for item in fields[4:]:
                    pin, net = item.split("=", 1)
                    if pin.startswith(">"):
                        pin = pin[1:]
                        outputs.add(pin)
                        drivers[net] = (name, pin)
                    else:
                        loads[net] = loads.get(net, 0) + 1
                    pins[pin] = net
                instances[name] = (fields[2], pins, outputs)
            elif fields[0] == "P":
                ports[fields[1]] = (fields[2], fields[3])
                if fields[2] == "INPUT":
                    drivers[fields[3]] = ("PORT", fields[1])
                else:
                    loads[fields[3]] = loads.get(fields[3], 0) + 1
            else:
                raise SystemExit(f"{path}: unread line: {line.rstrip()}")
    return instances, ports, drivers, loads


def chain_of(net, layout, drivers, loads):
    """Buffers in series ahead of one input pin, nearest first.

    Only buffers that drive nothing else count, such as the hold buffers that
    repair puts ahead of a single pin."""
    chain = []
    while net in drivers and loads.get(net, 0) == 1:
        name, pin = drivers[net]
        if name == "PORT":
            break
        master, pins, _ = layout[name]
        if not master.startswith(REPEATER_PREFIXES) or "A" not in pins:
            break
        chain.append(name)
        net = pins["A"]
    return chain


def source_of(net, layout, drivers):
    """The cell or port behind a net, through buffers and pairs of inverters."""
    seen = []
    inverted = False
    start = net
    while True:
        if net not in drivers:
            raise SystemExit(f"net {net} has no driver in the layout")
        name, pin = drivers[net]
        if name != "PORT":
            master = layout[name][0]
            if master.startswith(REPEATER_PREFIXES + INVERTER_PREFIXES) and "A" in layout[name][1]:
                seen.append(name)
                inverted ^= master.startswith(INVERTER_PREFIXES)
                net = layout[name][1]["A"]
                continue
        if inverted:
            raise SystemExit(f"net {start} is the inverse of {name}/{pin}")
        return (name, pin, seen)


def main():
    new_path, layout_path, out_path, report_path = sys.argv[1:5]
    kept_cones = [item.rsplit("/", 1) for item in sys.argv[5:]]
    header, wires, instances, tail = read_netlist(new_path)
    layout, ports, drivers, loads = read_layout(layout_path)
    synthesized = {id(instance) for instance in instances}

    layout_registers = {base_name(n): n for n, (m, _, _) in layout.items() if is_register(m)}
    report = []

    # Registers take the layout's names and cells
    by_name = {}
    renamed = 0
    for instance in instances:
        cell, name, pins = instance
        if is_register(cell) and name not in layout and base_name(name) in layout_registers:
            instance[1] = layout_registers[base_name(name)]
            renamed += 1
        by_name[instance[1]] = instance
    report.append(f"registers renamed to the layout's name: {renamed}")

    def net_of(name, pin):
        if name in by_name:
            for p, n in by_name[name][2]:
                if p == pin:
                    return n
            raise SystemExit(f"{name} has no pin {pin} in the new netlist")
        if name in carried:
            return layout[name][1][pin]
        raise SystemExit(f"{name} is neither in the new netlist nor carried over")

    # Lockup latches stand as in the layout
    carried = {n for n, (m, _, _) in layout.items()
               if m.startswith(("DLL", "DHL")) and n not in by_name}
    report.append(f"lockup latches carried over: {len(carried)}")

    def mapped(net):
        name, pin, _ = source_of(net, layout, drivers)
        if name == "PORT":
            return pin
        return net_of(name, pin)

    recelled = 0
    scan_inputs = 0
    new_wires = []
    instances_added = []
    for instance in instances:
        cell, name, pins = instance
        if name not in layout or not is_register(cell):
            continue
        master, layout_pins, _ = layout[name]
        if master != cell:
            instance[0] = master
            recelled += 1
        if "SI" in layout_pins:
            instance[2] = [p for p in pins if p[0] not in ("SI", "SE")]
            instance[2].append(["SI", mapped(layout_pins["SI"])])
            enable = source_of(layout_pins["SE"], layout, drivers)
            if enable[0] != "PORT" or enable[1] != "scan_en":
                raise SystemExit(f"{name}: scan enable does not come from scan_en")
            instance[2].append(["SE", "scan_en"])
            scan_inputs += 1
    report.append(f"registers given the layout's cell: {recelled}")

    # Buffers ahead of register, latch and macro inputs
    # Hold repair put single buffers in series ahead of many of these pins.
    # They stay in the new netlist under their own names, so that a pin whose
    # logic changes keeps its delay and the update keeps the buffers.
    kept_buffers = 0
    for instance in instances:
        cell, name, pins = instance
        if name not in layout or not (is_register(cell) or cell.startswith("fakeram")):
            continue
        layout_pins = layout[name][1]
        for pin in pins:
            if pin[0] in ("CLK", "SE") or pin[0] in layout[name][2] or pin[0] not in layout_pins:
                continue
            if [name, pin[0]] in kept_cones:
                continue
            chain = chain_of(layout_pins[pin[0]], layout, drivers, loads)
            if not chain:
                continue
            net = pin[1]
            for buffer in reversed(chain):
                output = "layout_" + layout[buffer][1]["Y"]
                new_wires.append(output)
                instances_added.append([layout[buffer][0], buffer, [["A", net], ["Y", output]]])
                net = output
            pin[1] = net
            kept_buffers += len(chain)
    report.append(f"buffers kept ahead of register and macro inputs: {kept_buffers}")
    report.append(f"scan flops given their scan inputs: {scan_inputs}")

    # Cones kept as the layout has them
    cone_cells = 0
    seen = set()
    for name, pin_name in kept_cones:
        if name not in by_name or name not in layout:
            raise SystemExit(f"{name}: no such register in both netlists")
        cone = []
        work = [layout[name][1][pin_name]]
        while work:
            net = work.pop()
            if net not in drivers:
                raise SystemExit(f"{net} in the cone of {name}/{pin_name} has no driver")
            driver, _ = drivers[net]
            if driver == "PORT" or is_register(layout[driver][0]) or layout[driver][0].startswith("fakeram"):
                continue
            if driver in seen:
                continue
            seen.add(driver)
            cone.append(driver)
            master, cell_pins, outputs = layout[driver]
            work.extend(n for p, n in cell_pins.items() if p not in outputs)

        def cone_net(net):
            driver = drivers[net][0]
            if driver in seen:
                return "layout_" + net
            return mapped(net)

        for cell in cone:
            master, cell_pins, outputs = layout[cell]
            pins = []
            for p, n in cell_pins.items():
                if p in outputs:
                    pins.append([p, "layout_" + n])
                    new_wires.append("layout_" + n)
                else:
                    pins.append([p, cone_net(n)])
            instances_added.append([master, cell, pins])
        for pin in by_name[name][2]:
            if pin[0] == pin_name:
                pin[1] = cone_net(layout[name][1][pin_name])
        cone_cells += len(cone)
    report.append(f"cones kept as the layout has them: {len(kept_cones)}, {cone_cells} cells")

    instances.extend(instances_added)
    for name in sorted(carried):
        master, layout_pins, outputs = layout[name]
        pins = []
        for pin, net in layout_pins.items():
            if pin in outputs:
                pins.append([pin, net])
                new_wires.append(net)
            else:
                pins.append([pin, mapped(net)])
        instances.append([master, name, pins])

    # Scan outputs from the ends of the chains
    # The new netlist drives them low through port buffers. Those buffers go,
    # and the chain's last net takes the port's name.
    renames = {}
    for port, (direction, net) in sorted(ports.items()):
        if not port.startswith("scan_out"):
            continue
        name, pin, _ = source_of(net, layout, drivers)
        renames[net_of(name, pin)] = port
    ends = set(renames.values())
    dropped = [i for i in instances
               if any(n in ends for p, n in i[2]) and i[0].startswith(REPEATER_PREFIXES)]
    instances = [i for i in instances if i not in dropped]
    for instance in instances:
        for pin in instance[2]:
            if pin[1] in ends:
                raise SystemExit(f"{instance[1]} still connects {pin[1]}")
            if pin[1] in renames:
                pin[1] = renames[pin[1]]
    report.append(f"scan outputs driven by their chains: {len(renames)}, port buffers dropped: {len(dropped)}")

    # Gates and nets of the new netlist get names of their own. Synthesis
    # numbers them afresh, so a number can name another gate in the layout,
    # and the update would pair the two by name.
    gates = 0
    for instance in instances:
        cell, name = instance[0], instance[1]
        if id(instance) not in synthesized or is_register(cell) or cell.startswith("fakeram"):
            continue
        instance[1] = "eco_" + name.strip("_")
        gates += 1
    numbered = re.compile(r"\b_(\d+)_\b")
    for instance in instances:
        for pin in instance[2]:
            pin[1] = numbered.sub(r"eco_net_\1", pin[1])
    wires = [re.sub(r"\b_(\d+)_;", r"eco_net_\1;", w) for w in wires]
    report.append(f"gates renamed apart from the layout's: {gates}")

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

    with open(out_path, "w") as out:
        out.write("/* Generated by scripts/eco_netlist.py: the ECO netlist with the scan structure of the routed layout */\n")
        out.writelines(h for h in header if not h.startswith("/*"))
        out.writelines(wires)
        for net in new_wires:
            out.write(f"  wire {escaped(net)};\n")
        for cell, name, pins in instances:
            out.write(f"  {cell} {escaped(name)} (\n")
            out.write(",\n".join(f"    .{p}({n})" for p, n in pins))
            out.write("\n  );\n")
        out.writelines(tail)

    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
