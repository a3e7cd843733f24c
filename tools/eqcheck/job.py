"""Write the equivalence job and its copy of the netlist into a run folder.

Usage: job.py RUN_DIR NETLIST SCAN WALL_S LIBERTY...
"""
import re
import sys

run_dir, netlist, scan, wall = sys.argv[1], sys.argv[2], sys.argv[3] == "1", sys.argv[4]
libraries = sys.argv[5:]

# Stitched chains drive scan_out, which the RTL ties low, so it becomes an inner wire
text = open(netlist).read()
if scan:
    header = re.search(r"module\s+chalkline_mmu\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(r"\boutput(\s*\[19:0\]\s*scan_out\s*;)", r"wire\1", text, count=1)
open(f"{run_dir}/in/net.v", "w").write(text)

# An x that the reference reads (an index past the end of an array) may take any value
# in the netlist, so it can only be compared as a don't-care
findings = open(f"{run_dir}/in/ref.found").read().split("\n")
golden_x = "dont_care" if any(line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")
                              for line in findings) else "free"

def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"

# Three unrelated clocks, so the pulse rule is off and crossings go unchecked here.
# The delay lines have no reset, so their power-up values count only after the reset.
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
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
threads: 4
budget_wall_s: {wall}
report_json: equiv.json
log_file: eqcheck.log
"""
open(f"{run_dir}/job.yaml", "w").write(job)
