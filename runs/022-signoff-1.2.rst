Release 1.2: whole sign-off from a clean checkout
=================================================

This run signs off the layout of release 1.2 as main builds it, to give its
figures beside release 1.1's. It is not a release run: the placed-cell goal
was known to be missed (``runs/021-release-1.2-levers.rst``) and stood in
``tb/pending``, so ``--release`` could not pass and was not given.

The run
-------

A fresh clone of commit ``37abca0`` with ``build`` linked to an empty folder
ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11``: synthesis
(60,335 cells), the flow to GDS with 4 threads, the hand-off views with
their read-back, and the sign-off command beside the project's own checks,
in 111 minutes. The routed DEF is byte for byte that of trial 20
(MD5 ``ad5ec103ad38651bf7d63070ec3afd58``), and every view was built and
read back within its tolerance. ``--record`` wrote the run's figures to
``runs/signoff.csv`` as the rows of ``chalkline_mmu-1.2``.

Sign-off's verdict lines::

    FAIL  electrical   21 of 25 items passed, 1894 s
            fail slew/func/SS: 2 pins over; worst load_slew14253/A 0.3299 ns (at most 0.32), rebuffer12905/A 0.3205 ns (at most 0.32)
    PASS  slack        90 of 90 items passed, 1910 s
    PASS  ir           2 of 2 items passed, 2943 s
    PASS  drc          3 of 3 items passed, 3051 s
    PASS  mutants      2 of 2 items passed, 3210 s
    PASS  clocks       44 of 44 items passed, 4813 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail placed_cells: 77744 (at most 72000) [open: ...]
    PASS  faults       1 of 1 items passed, 566 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=60325 die_area_um2=51534 power_mw=64.798 period_ns=1.25 setup_slack_ns=0.078821 hold_slack_ns=0.008858 ...
    SIGNOFF FAIL chalkline_mmu-1.2 (not signed off): 28 passed; failed: electrical; open: goals; not applicable: frozen, antenna, levels, record

The project's own checks on the same layout::

    PASS scan shift: 20 chains, 19188 flops, 1024 shifts, 1312 scan_out samples and every flop as described
    PASS scan xprop: 20 chains, 19188 flops, 2 captures with the SRAMs at X, no X at scan_out
    PASS chain lengths: 959 to 960 flops, 19188 in all
    PASS xcheck: 9 control outputs known at each of 4000 clk cycles after reset release
    PASS route violations: 0 left in .../abstract_top_drc.rpt
    PASS connection: 2092 of 2092 nets join their port to their instance pin by metal
    PASS abstract pins: all 525 pins of .../chalkline_mmu.lef (627 shapes) equal those of views/1.1/chalkline_mmu.lef
    equivalence with 73582f8: exit 0
    FAIL clk skew: 64.4 ps, limit 60.0 ps
    own checks failed: pnr-final-checks

What failed
-----------

**Slew at two pins.** In every mode at SS the electrical check reads 0.330
ns at ``load_slew14253/A`` and 0.321 ns at ``rebuffer12905/A``, against
Liberty's 0.32 ns. Both nets were repaired for slew on global-route wires,
and the stage on the routed layout repairs only hold and the resets'
removal, so nothing saw the extracted wires' last few picoseconds. The
next layout should run slew repair on extracted wires in that stage; the
item stands in ``tb/pending``.

**The placed-cell goal,** 77,744 against 72,000, was open in ``tb/pending``
before the run (``runs/021-release-1.2-levers.rst``).

**The clock spread** of ``make pnr-final-checks``, 64.4 ps against the
plan's 60 ps, was known from trial 20 and is listed in ``tb/pending`` too.

Figures
-------

=====================================  =================  ================
figure                                 release 1.1        this run
=====================================  =================  ================
placed logic cells                     85,438             77,744
synthesized cells (sign-off's count)   60,183             60,325
setup at SS                            +40.8 ps           +78.8 ps
hold, every mode and corner            +10.1 ps           +8.9 ps (func, FF)
power of the workload (estimate)       68.95 mW           64.80 mW
clock tree / registers / other logic   9.07 / 7.87 /      6.20 / 6.78 /
(mW)                                   1.53               1.34
IR drop, VDD and VSS                   1.33%, 1.58%       1.35%, 1.58%
wire length                            1,202,260 um       1,242,823 um
clk spread / insertion at SS           43.8 / 532.1 ps    64.4 / 438.4 ps
scan-mode clock pin skew allowed       40.9 ps            82.5 ps
=====================================  =================  ================

Not run
-------

* ``--release``, since the placed-cell goal is open.
* ``scan_capture`` power and test patterns, as in 1.1.
* The extra bench's TAP test (commit ``0cfb2be``) came after this run. CI
  at that commit ran sign-off's lock, design, bench, coverage and mutants
  checks with it (6 passed, 0 failed, 3,006 s with 4 threads beside this
  run).
