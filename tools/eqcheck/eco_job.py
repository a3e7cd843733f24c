"""Write the equivalence job of the ECO: release 1.0's routed netlist against
the ECO's, both with the register file's registers cut to free inputs.

Usage: eco_job.py RUN_DIR WALL_S TEST_MODE LIBERTY...
TEST_MODE is the constant on test_mode: 0 for the check, 1 only to see the
check fail on the ECO's scan-mode change.
The run folder holds in/golden.v and in/net.v, written by scripts/eco_cut.py.
"""
import sys

run_dir, wall, test_mode = sys.argv[1], sys.argv[2], sys.argv[3]
libraries = sys.argv[4:]


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# Settings
# mode reset: as in the equivalence of the release, the delay lines and hold
#   stages have no reset, so both designs are compared once all three resets
#   have been held for four cycles.
# clock: all three clocks tick on their own; control_rule off, since it cannot
#   be kept with several clocks.
# constants: scan_en and test_mode at 0, the functional mode, which the ECO
#   must leave as it was apart from the register file.
# threads: four. budget_wall_s: a run without an answer by then ends with
#   exit 2, which fails.
job = f"""input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: 'chalkline_mmu'
verilog_design2_top: 'chalkline_mmu'
liberty_files: {quoted(libraries)}
mode: reset
reset: {{rst_n: 0, cfg_rst_n: 0, trst_n: 0}}
reset_cycles: 4
unset_registers: chosen_after_reset
clock: ['clk', 'cfg_clk', 'tck']
control_rule: off
constants: {{scan_en: 0, test_mode: {test_mode}}}
threads: 4
budget_wall_s: {wall}
report_json: equiv.json
log_file: eqcheck.log
"""
open(f"{run_dir}/job.yaml", "w").write(job)
