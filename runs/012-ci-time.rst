CI time
=======

CI runs sign-off's checks on the RTL (lock, design, bench, coverage and
mutants), the four-state reset check, synthesis, the flow through detailed
placement with its checks, equivalence of the placed netlist with the RTL
and the early sign-off of the placed layout. The last landing's run took
1,432 s on the CI machine, and the README gave about an hour. After the
changes below the whole run takes 15 to 18 minutes with 8 threads, from a
fresh clone with an empty environment, and we expect about 11 minutes with
the 15 threads that CI may use.

Where the time went
-------------------

We timed every step in a fresh clone of ``947cb62`` with its own ``build``
folder and an empty ``HOME``. The steps ran one after another, and two of
them made up 86% of the run: sign-off's RTL checks (729 s) and the early
sign-off (740 s). Neither needs the other. The RTL checks need only the
sources, and the early sign-off needs only the flow.

The early sign-off times four modes at three corners, one session of one
thread each. A session took 95 to 115 s, about half of it in the first
full timing update of the 103,000 endpoints. After the sessions it audits the
exceptions of each mode in one more session of 3 to 4 minutes. With four
jobs the twelve sessions ran in three waves and the four audits in two. The
audits are handed out in the order of the sessions, mode by mode, so with
eight jobs we saw three audits start together and the fourth only after one
of them had ended. All four start together from ten jobs.

The mutants check spends about 4.5 minutes in one process before the first
mutant runs (reading the RTL, writing the mutated copy and building the
bench). Then it runs the bench on each of 52 mutants until a run fails, as
many mutants at once as it has jobs. The bench check is held up by one long
bench file that the compiler takes a minute and a half over.

We also suspected the port budgets, since ``constraints/ports.sdc`` asks
for the mean clock arrival once for every group of ports (seven times in
the functional mode). That is not a cause. The early sign-off keeps the
clocks ideal, so the whole SDC reads in under a second there, and the
timing update that follows takes 40 to 55 s with or without those calls.

In an empty environment the run also failed. Synthesis stopped at once,
because its script finds the platform's Liberty through ``FLOW_HOME``, and
placement, equivalence and the early sign-off failed after it.

Changes
-------

``.ci/run`` now runs two tracks side by side. The RTL track runs the reset
check, then sign-off's RTL checks, and then equivalence once the layout
track has placed. The layout track runs synthesis, placement with its
checks and the early sign-off. The budget is the machine's cores up to 15,
or ``CI_THREADS``. The RTL track gets a third of it (at least 4) and the
layout track the rest, and placement takes at most 6 threads, the flow's
own default.

==============  ============  =================  ==============  ===================
Budget          RTL checks    early sign-off     placement       equivalence
==============  ============  =================  ==============  ===================
15 (CI)         5 jobs        10 jobs            6 threads       4 threads, after
                                                                 the RTL checks
8 (our runs)    4 jobs        4 jobs             4 threads       4 threads, after
                                                                 the RTL checks
==============  ============  =================  ==============  ===================

``.ci/run`` also exports ``FLOW_HOME`` (``/opt/orfs/flow`` where it is not
set) and installs the Debian packages that the steps call where one is
missing (Python, make, rsync, git, Tcl, g++, time and the base
utilities). Each step writes its log to ``build/ci/logs``, and the run
prints the last lines of each log and a table of the step times.

The requirements ask for the flow through global placement, but three of
the checks fail there, so CI goes on through detailed placement. That costs
resizing and detailed placement, about 45 s. On global placement
(``3_3_place_gp``) we saw:

.. code-block:: text

   FAIL supply pins on supply nets: 2122 loose: scan_out_buffer_0/VDD scan_out_buffer_0/VSS ...
   FAIL regions exclusive: 958 cells of other groups inside
   FAIL macro keep-out: 507 cells within 2 um of a macro

The keep-out and region checks need legal cells. The supply check fails
because the cells that scan stitching adds (scan output buffers, lockup
latches and the scan enable tree) are connected to the supply nets only by
the hook before detailed placement. On ``3_5_place_dp`` all three pass.
Equivalence and the early sign-off now take detailed placement too, the
last netlist and layout of the CI flow. Equivalence passed there in 35 to
45 s. A copy of the same netlist with the output buffer of ``cfg_rdata[3]``
made an inverter ended with exit 1 (not equivalent) after 258 s, so the
check still sees a fault at this stage. The early sign-off now finds all
71,538 cells on rows, against 70,418 of 70,850 on global placement.

``pnr-checks`` also runs the scan chain check on detailed placement (2 s),
so the chains are among the targets that CI holds the layout to, and it
runs every check before it fails. With a check script missing it ended
with ``pnr-checks failed: check_missing`` and exit 2.

Times
-----

Before is the old ``.ci/run`` on ``947cb62``. Its first run failed from
synthesis on, so the layout steps were timed again with ``FLOW_HOME`` set.
After is the last whole run of ``.ci/run`` on ``68342b0``, which differs
from this record's commit only by the record, with ``CI_THREADS=8``. Other
work shared the machine in all runs (load 5 to 15), which moved the RTL
checks by up to a third between runs.

=====================  ==================================  ==================================
Step                   Before (s)                          After, 8 threads (s)
=====================  ==================================  ==================================
RTL checks             729 (4 jobs)                        852 (4 jobs)
reset X check          1                                   2
synthesis              28                                  31
placement and checks   171 (8 threads, to detailed         183 (4 threads, to detailed
                       placement)                          placement, with the chain check)
equivalence            43 (global placement)               38 (detailed placement)
early sign-off         740 (4 jobs, global placement)      848 (4 jobs, detailed placement)
whole run              1,712, one step after another       1,062, two tracks side by side
=====================  ==================================  ==================================

The layout track set the length of the run after the change (31 + 183 +
848 s). Two earlier whole runs took 910 s on ``050ded3`` and 1,031 s on
``af0314d``, with 649 and 814 s for the RTL checks and 743 and 830 s for
the early sign-off. At eight jobs alone the RTL checks took 511 s and the
early sign-off on detailed placement 570 s.

What was not checked
--------------------

Our runs were held to 8 threads, so the 15-thread split was not run. The
11 minutes come from the pieces above: 25 + 145 + about 470 s on the layout
track, with the audits in one wave at ten jobs, and about 600 + 45 s on the
RTL track. That ten jobs start all four audits together follows from the
order seen at eight jobs, not from a run at ten. The thread counts are
those that each tool was asked for, and we did not measure what the tools
really used.
The bench is being extended at the same time, which will lengthen the RTL
checks a little.
