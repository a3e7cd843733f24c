"""Write the equivalence job, the golden and a copy of the netlist into a run folder."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("netlist")
parser.add_argument("scan", choices=["0", "1"])
parser.add_argument("wall")
parser.add_argument("libraries", nargs="+")
parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells")
arguments = parser.parse_args()
run_dir, netlist, scan, wall = arguments.run_dir, arguments.netlist, arguments.scan == "1", arguments.wall
libraries = arguments.libraries

# Netlist copy
# Stitched chains drive scan_out, which the RTL ties low, so it becomes an inner wire.
text = open(netlist).read()
if scan:
    header = re.search(r"module\s+chalkline_mmu\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"{netlist}: no scan_out port to take off")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[19:0\]\s*scan_out\s*;)", r"wire\1", text, count=1)
    if count != 1:
        sys.exit(f"{netlist}: scan_out is not declared as output [19:0]")
open(f"{run_dir}/in/net.v", "w").write(text)

# Golden
# The register file's synchronizers tie their asynchronous clear off, and the reference
# keeps them as $adff with a constant clear. The checker's guide stages already hold them
# as plain flops and cannot bridge the two, which left six points open in every run, so
# each $adff whose clear is held at its inactive level is written as the $dff it is.
adff = re.compile(
    r"\\\$adff\s+#\(\s*\.ARST_POLARITY\(1'h([01])\),\s*\.ARST_VALUE\([^)]*\),\s*"
    r"\.CLK_POLARITY\(([^)]*)\),\s*\.WIDTH\(([^)]*)\)\s*\)\s*(\S+)\s*\(\s*\.ARST\(1'h([01])\),\s*")


def untie(match):
    polarity, clock, width, name, clear = match.groups()
    if clear == polarity:
        return match.group(0)
    return f"\\$dff  #(\n    .CLK_POLARITY({clock}),\n    .WIDTH({width})\n  ) {name} (\n    "


golden, untied = adff.subn(untie, open(f"{run_dir}/in/ref.v").read())
open(f"{run_dir}/in/golden.v", "w").write(golden)
print(f"golden: {untied} registers with a tied-off clear written as plain flops")

# An x that the reference reads (an index past the end of an array) may take any value
# in the netlist, so it can only be compared as a don't-care.
findings = open(f"{run_dir}/in/ref.found").read().split("\n")
golden_x = "dont_care" if any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")
                              for line in findings) else "free"


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# Settings
# mode reset: the delay lines, hold stages and payload registers have no reset, so the two
#   designs agree only once the resets have been held. All three are named (rst_n,
#   cfg_rst_n and trst_n), and four cycles cover the two-flop reset synchronizers.
# unset_registers chosen_after_reset: what those registers power up to is flushed by the
#   reset, so it may be picked after the reset is seen.
# clock: all three clocks (clk, cfg_clk, tck) tick on their own, so each is listed.
# control_rule off: it cannot be kept with several clocks. Glitches and crossings are
#   then unchecked here, and the crossings check of sign-off covers them.
# constants: scan_en and test_mode select scan shifting and the reset bypass, which the
#   scan checks test. Only the functional mode is compared.
# coarse_cells: the reference is written in word-level cells.
# hints: the stages of the same synthesis run guide the search, and nothing in them is
#   taken on trust.
# clock_gates: as_cells unless asked. A reference of older RTL holds an enable where the
#   netlist may hold a clock gate of the newer RTL, and as_enables lets the gate stand for
#   that enable.
# threads: four, the share of the machine that one run may take.
# budget_wall_s: a pass takes under a minute and the faults put in on purpose were found
#   within six, so half an hour is ample. A run without an answer by then ends with
#   exit 2, which fails.
job = f"""input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'chalkline_mmu'
verilog_design2_top: 'chalkline_mmu'
liberty_files: {quoted(libraries)}
mode: reset
reset: {{rst_n: 0, cfg_rst_n: 0, trst_n: 0}}
reset_cycles: 4
unset_registers: chosen_after_reset
golden_x: {golden_x}
coarse_cells: true
clock: ['clk', 'cfg_clk', 'tck']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/stages']
clock_gates: {arguments.clock_gates}
threads: 4
budget_wall_s: {wall}
report_json: equiv.json
log_file: eqcheck.log
"""
open(f"{run_dir}/job.yaml", "w").write(job)
