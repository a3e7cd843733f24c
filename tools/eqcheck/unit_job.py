"""Write the job that pairs one module's netlist with release 1.1's reference of it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("unit")
parser.add_argument("wall")
parser.add_argument("libraries", nargs="+")
arguments = parser.parse_args()
run_dir, unit = arguments.run_dir, arguments.unit


def ports(text):
    header = re.search(rf"module\s+{unit}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{run_dir}: no module {unit}")
    return header, [port.strip() for port in header.group(1).split(",") if port.strip()]


golden = open(f"{run_dir}/in/ref.v").read()
netlist = open(f"{run_dir}/in/net.v").read()
header, golden_ports = ports(golden)
_, netlist_ports = ports(netlist)

# Added test ports
# Release 1.2 gives some modules a scan_en input for their clock gates. The 1.1 module
# gets the same input, unread, so that the ports pair, and the job holds it at 0.
added = [port for port in netlist_ports if port not in golden_ports]
for port in added:
    if port not in ("scan_en", "test_mode"):
        sys.exit(f"{unit}: port {port} of the netlist is not in release 1.1's module")
    declaration = re.search(rf"\binput\s+(\[[^\]]*\]\s*)?{port}\s*;", netlist)
    golden = (golden[:header.end(1)] + f", {port}" + golden[header.end(1):header.end()]
              + f"\n  input {port};\n  wire {port};" + golden[header.end():])
    if declaration is None or declaration.group(1):
        sys.exit(f"{unit}: {port} is not a one-bit input of the netlist")
missing = [port for port in golden_ports if port not in netlist_ports]
if missing:
    sys.exit(f"{unit}: ports of release 1.1 missing in the netlist: {', '.join(missing)}")

# Tied clears
# A synchronizer whose clear is tied off is a $adff with a constant clear in the
# reference and a plain flop in the netlist, so it is written as the $dff it is.
adff = re.compile(
    r"\\\$adff\s+#\(\s*\.ARST_POLARITY\(1'h([01])\),\s*\.ARST_VALUE\([^)]*\),\s*"
    r"\.CLK_POLARITY\(([^)]*)\),\s*\.WIDTH\(([^)]*)\)\s*\)\s*(\S+)\s*\(\s*\.ARST\(1'h([01])\),\s*")


def untie(match):
    polarity, clock, width, name, clear = match.groups()
    if clear == polarity:
        return match.group(0)
    return f"\\$dff  #(\n    .CLK_POLARITY({clock}),\n    .WIDTH({width})\n  ) {name} (\n    "


golden, untied = adff.subn(untie, golden)
open(f"{run_dir}/in/golden.v", "w").write(golden)
print(f"{unit}: {untied} tied clears written as plain flops, ports added to 1.1: {', '.join(added) or 'none'}")


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


clocks = [port for port in ("clk", "cfg_clk", "tck") if port in netlist_ports]
constants = ", ".join(f"{port}: 0" for port in ("scan_en", "test_mode") if port in netlist_ports)
boxes = "'in/ref.v.boxes'"

# Settings
# registers paired: every register keeps its name in release 1.2, so each pairs with
#   its 1.1 namesake and the step of each pair is proved from any state.
# polarity either: the kit's flops have only QN and the library states them as the
#   complement of D, so a paired flop holds the complement of its partner. It needs
#   controls plain, which a module meets where its clears come from a port.
# clock_gates as_enables: a clock gate that 1.2 adds stands for the enable of its bank.
# golden_x free: paired registers allow no other. The netlist is synthesized with every
#   open value fixed, and must match the reference whatever its x holds.
job = f"""input_paths:
  - ['in/golden.v', {boxes}]
  - ['in/net.v', {boxes}]
verilog_design1_top: '{unit}'
verilog_design2_top: '{unit}'
liberty_files: {quoted(arguments.libraries)}
registers: paired
polarity: either
controls: plain
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: {quoted(clocks)}
{"control_rule: off" if len(clocks) > 1 else ""}
{f"constants: {{{constants}}}" if constants else ""}
threads: 4
budget_wall_s: {arguments.wall}
report_json: equiv.json
log_file: eqcheck.log
"""
open(f"{run_dir}/job.yaml", "w").write("\n".join(line for line in job.split("\n") if line) + "\n")
