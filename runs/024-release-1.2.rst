Release 1.2: the release run
============================

This record gives the sign-off runs that made release 1.2: the recording of
its figures and the whole sign-off with the release bars, both on the
layout of the flow of ``1e2351d`` (trial 32 of
``runs/023-release-1.2-second-attempt.rst``).

The runs
--------

The first try, ``make signoff SIGNOFF_FLAGS="--release --record"`` from a
fresh clone of ``4df8099``, built synthesis (58,416 cells), the layout
(routed DEF MD5 ``ae7a846e95d69410af0b1e947049aabf``, trial 32's byte for
byte) and the views, and passed every own check, but the sign-off command
refused the pair of options::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its main figures with ``runs/signoff.csv``, within 2%.
In that clone, ``signoff run signoff/chalkline_mmu.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc -j 11``
then renewed the 21 recorded figures of ``chalkline_mmu-1.2`` on the same
build (9 checks passed, 48 minutes), and ``4f7138f`` commits them.

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=11``
from a fresh clone of ``4f7138f`` with ``build`` linked to an empty folder:
synthesis, the flow to GDS with 4 threads, the views with their read-back,
and the whole sign-off beside the project's own checks, in 82
minutes. The routed DEF is again trial 32's (MD5
``ae7a846e95d69410af0b1e947049aabf``).

Sign-off's verdict lines (``build/signoff.log``), a selection::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 935 s
    PASS  coverage     3 of 3 items passed, 1142 s
            note: lines: 99.7% by the design's own bench alone, which is what binds at a release
    PASS  bench        17 of 17 items passed, 1148 s
    PASS  electrical   25 of 25 items passed, 1286 s
    PASS  slack        90 of 90 items passed, 1299 s
    PASS  rtl          7 of 7 items passed, 1736 s
    PASS  power        4 of 4 items passed, 2002 s
    PASS  gatesim      24 of 24 items passed, 2210 s
    PASS  ir           2 of 2 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 2592 s
    PASS  mutants      2 of 2 items passed, 2759 s
    PASS  clocks       44 of 44 items passed, 3463 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 236 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... synth_cells=58406 cell_area_um2=12698 wire_length_um=1.1488e+06 power_mw=64.482
             period_ns=1.25 setup_slack_ns=0.056346 hold_slack_ns=0.006911 ...
    SIGNOFF PASS chalkline_mmu-1.2: 31 passed; not applicable: frozen, antenna, levels

The goals and the release's items::

    goals placed_cells pass 71770 (at most 72000)
    goals power_mw pass 64.482 (at most 65.5)
    goals setup_slack_ns pass 0.056346 (at least 0.025)
    goals hold_slack_ns pass 0.006911 (at least 0.005)
    ir drop/VDD pass 1.3383 % (at most 2.4), 9.37 mV at u_tlb.g_way[2].g_bank[0].u_sram.u_macro
    ir drop/VSS pass 1.5717 % (at most 2.4), 11 mV at u_wcache.g_way[1].u_sram.u_macro
    mutants all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The report says ``release: true``. The project's own checks on the same
layout::

    PASS scan shift: 20 chains, 19188 flops, 1024 shifts, 1312 scan_out samples and every flop as described
    PASS scan xprop: 20 chains, 19188 flops, 2 captures with the SRAMs at X, no X at scan_out
    PASS xcheck: 9 control outputs known at each of 4000 clk cycles after reset release
    PASS route violations: 0 left in .../abstract_top_drc.rpt
    PASS connection: 2092 of 2092 nets join their port to their instance pin by metal
    PASS abstract pins: all 525 pins of .../chalkline_mmu.lef (627 shapes) equal those of views/1.1/chalkline_mmu.lef
    PASS clk skew: 56.4 ps, limit 60.0 ps
    equivalence with 73582f8: exit 0
    own checks passed: scan-sim scan-xprop scan-check pnr-final-checks xcheck abstract-route-check abstract-pins-check equiv-1.1
    make signoff: sign-off passed and the project's own checks passed

Release 1.2 is the tag ``1.2`` on ``4f7138f``. The mutants that the locked
bench leaves are 21 (below), 103 (a walk-cache macro enabled on every
cycle, behind the assertion ``a_macro_enable``) and 106 (the register
copy written on every access, which the extra bench catches).

Figures
-------

=====================================  ==========  ==============  ==============
figure                                 1.1         1.2, first      1.2, release
=====================================  ==========  ==============  ==============
placed logic cells                     85,438      77,744          71,770
synthesized cells (sign-off's count)   60,904      60,325          58,406
power of the workload (estimate)       68.95 mW    64.80 mW        64.48 mW
setup at SS                            +40.8 ps    +78.8 ps        +56.3 ps
hold and removal, every mode           +10.1 ps    +8.9 ps         +6.9 ps
static IR drop, VDD / VSS              1.33/1.58%  1.35/1.58%      1.34/1.57%
clk spread / insertion at SS           43.8/532.1  64.4/438.4      56.4/414.6
scan-mode clock pin skew allowed       40.9 ps     82.5 ps         62.1 ps
signal wire length                     not read    1.243 m         1.149 m
=====================================  ==========  ==============  ==============

The first 1.2 column is ``runs/022-signoff-1.2.rst``. The smallest hold
figure of the release is the removal check of ``rst_n`` at the clk reset
synchronizer in the scan modes at FF; the smallest hold check proper is
+9.0 ps, a scan hop into ``u_tlb.g_way[0].read_data[3]``. Setup is
smallest from ``dreq_vmid[7]`` into the data port's issue register.

Not run or weak
---------------

* The goal of placed cells is met by 230 cells, less than the repair's
  scatter between layouts (``runs/023-release-1.2-second-attempt.rst``).
* Mutant 21 (the checker's copy of the invalidation ASID's bit 10) survived
  the benches of the release commit. The extra bench's invalidation test
  of ``627dcf7`` catches it; it came after the release and counts only
  outside it, since a release judges mutants by the locked bench alone.
* The power and IR figures rest on the SRAMs' Liberty power and the
  requirements' figures, counted together, and are estimates.
