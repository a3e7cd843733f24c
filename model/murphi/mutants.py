#!/usr/bin/env python3
"""Break each protocol rule in a copy of its model and expect the named property to fail."""

import argparse
import pathlib
import subprocess
import sys
import time

# name, model, text to replace, replacement, expected failure. A list of
# pairs replaces several places at once.
MUTANTS = [
    ("join_old_walk", "messages",
     "walk[s].page = page & walk[s].current then",
     "walk[s].page = page then",
     "response is not a translation of its window"),
    ("ctx_write_keeps_generation", "messages",
     "  AdvanceGeneration();\nend;",
     "  if kind != C_CTX_WRITE then\n    AdvanceGeneration();\n  end;\nend;",
     "response is not a translation of its window"),
    ("walk_cache_during_ctx_write", "messages",
     "if wc_valid & cmd != C_CTX_WRITE then",
     "if wc_valid then",
     "response is not a translation of its window"),
    ("no_shadow_reload", "messages",
     "  shadow_main := ctx;\n  shadow_check := ctx;\n  stream_valid := false;\n"
     "  undefine stream_value;\n  upset_pending := false;",
     "  upset_pending := false;",
     "copies differ with no fault behind it"),
    ("refill_ignores_matching_way", "messages",
     "    & (tlb[w].valid & tlb[w].page = walk[s].page\n"
     "       | !(exists v: Way do tlb[v].valid & tlb[v].page = walk[s].page end))\n",
     "\n",
     "page installed in two ways"),
    ("replay_before_reads_return", "messages",
     "phase = P_DRAIN & !(exists s: Slot do axi_busy[s] end)",
     "phase = P_DRAIN",
     "R beat with no walk waiting for it"),
    ("axi_id_reused", "messages",
     [("return walk[s].state = W_IDLE & !axi_busy[s];", "return walk[s].state = W_IDLE;"),
      ("phase = P_DRAIN & !(exists s: Slot do axi_busy[s] end)", "phase = P_DRAIN"),
      ('      error "R beat with no walk waiting for it";\n', "")],
     None,
     "AXI id owned by two reads"),
    ("walk_slot_reused", "messages",
     "return walk[s].state = W_IDLE & !axi_busy[s];",
     "return walk[s].state != W_READ & !axi_busy[s];",
     "walk slot owned by two walks"),
    ("port_out_of_order", "messages",
     "queue[port][k].state = E_DONE & queue[port][k].age = 0\n",
     "queue[port][k].state = E_DONE\n",
     "response out of request order"),
    ("command_not_restarted", "messages",
     "  if cmd != C_NONE then\n    cmd_running := true;\n    cmd_progress := 0;\n  end;\n  phase := P_RUN;",
     "  phase := P_RUN;",
     "deadlock"),
    ("read_beside_held_write", "pipeline",
     "(grant = G_PORT0 & Waiting(0) & !write_pipe[WRITE_EDGES-2].valid)",
     "(grant = G_PORT0 & Waiting(0))",
     "read and write sampled at one edge"),
    ("short_refill_history", "pipeline",
     "  HISTORY: 6;",
     "  HISTORY: 5;",
     "walk started for a page that the TLB holds"),
    ("micro_fill_during_invalidation", "pipeline",
     "queue[port][k].current := (cmd = C_NONE);",
     "queue[port][k].current := true;",
     "micro-TLB holds an invalidated page"),
    ("sweep_blind_to_held_refill", "pipeline",
     "      if write_pipe[a].valid & write_pipe[a].refill & write_pipe[a].page = cmd_page then",
     "      if false then",
     "micro-TLB holds an invalidated page"),
    ("pipeline_out_of_order", "pipeline",
     "queue[port][k].state = E_DONE & queue[port][k].age = 0\n",
     "queue[port][k].state = E_DONE\n",
     "response out of request order"),
    ("busy_slot_waits_without_retry", "pipeline",
     "    -- a miss that finds the slot busy reads the TLB again\n"
     "    queue[port][k].state := E_WAIT_READ;",
     "    queue[port][k].state := E_READ;",
     "liveness"),
]

DEADLOCK = {"messages": "stuck", "pipeline": "off"}


def run(name, model, old, new, expected, source, build, threads, cflags):
    text = (source / f"{model}.m").read_text()
    changes = old if isinstance(old, list) else [(old, new)]
    for before, after in changes:
        if text.count(before) != 1:
            return f"{name}: the text to replace is not found exactly once in {model}.m"
        text = text.replace(before, after)
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    broken = folder / f"{model}.m"
    broken.write_text(text)
    verifier = folder / model
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", DEADLOCK[model],
                    "--output", str(folder / f"{model}.c"), str(broken)], check=True)
    subprocess.run(["cc", *cflags.split(), "-o", str(verifier), str(folder / f"{model}.c"), "-lpthread"],
                   check=True)
    start = time.time()
    try:
        result = subprocess.run([str(verifier)], capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return f"{name}: no failure within 600 s"
    (folder / "run.log").write_text(output)
    seconds = time.time() - start
    if "No error found" in output or expected not in output:
        return f"{name}: expected '{expected}' but the run gave {result.returncode}"
    print(f"{name:32s} fails as expected ({expected}), {seconds:.0f} s")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cflags", default="-std=c11 -O2 -mcx16")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    problems = []
    for name, model, old, new, expected in MUTANTS:
        if args.only and name not in args.only:
            continue
        problem = run(name, model, old, new, expected, args.source, args.build, args.threads, args.cflags)
        if problem:
            print(problem)
            problems.append(problem)
    if problems:
        print(f"{len(problems)} broken models passed or failed for another reason")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
