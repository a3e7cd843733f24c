Closing sign-off
================

Two whole sign-offs ran in this round, each from a clean checkout on a
layout that the flow rebuilt from committed files.

``make signoff`` of ``68342b0``
-------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran in a fresh clone
of commit ``68342b0`` with an empty ``build`` folder. It synthesized the RTL
(the same netlist, byte for byte, as the layout runs before), ran the flow
to GDS with 6 threads (the same DEF, byte for byte, as the layout "routed
SDC reread"), built the hand-off views and read each back, and then ran the
whole sign-off with ten jobs beside the project's own scripts. It took
101 minutes, 84 of them in the sign-off command, and ended with::

  SIGNOFF PASS chalkline_mmu: 29 passed; not applicable: frozen, antenna, levels, faults, record
  own checks passed: scan-sim scan-check pnr-final-checks xcheck
  make signoff: sign-off passed and the project's own scripts passed

Its figures: setup +38.8 ps (``func``, SS, ``ireq_va[35]`` to
``u_iport.g_entry[0].request_entry[77]``), hold +10.4 ps (``func`` and
``mbist``, FF, ``u_input_delay.stage2[115]`` to
``u_check.u_shadow.g_entry[6].entry[48]``), power 69.0 mW, static drop 1.33%
on VDD and 1.60% on VSS, ``clk`` port registers within 18.3 ps of their
mean, MBIST 3,617 ``clk`` cycles in gate simulation of the routed netlist,
cell area 13,847 um2.

That commit's bench did not yet have the stuck SRAM bit. Once it had
(``runs/011-bench-status-and-mbist-fail.rst``), the ``mbist`` run failed on
a defect of ``mbist_ctrl``, and commit ``05ef093`` fixed it. That is the one
RTL change since the freeze, and the layout was rebuilt from it.

Whole sign-off of the closing commit
------------------------------------

After commit ``05ef093`` the flow rebuilt synthesis and the layout from the
committed files with 6 threads (the layout "MBIST RTL fix" of the runs
table: setup +70 ps and hold +9.0 ps in the flow's own report, ``clk``
skew 43.2 ps, no router marker), and ``make handoff`` rebuilt the views,
which were committed with the new pin order. The whole sign-off then ran
from a fresh clone of commit ``ce2237f``, whose ``build`` folder was a link
to the one that held that layout, with ten jobs and ``--record``, in
76 minutes, beside the project's own scripts. Two checks failed::

  FAIL  slack        84 of 90 items passed, 1792 s
          fail removal/scan_shift/SS: -0.012528 ns (at least 0), rst_n to u_clk_reset_sync.stage1$_DFF_PN0_/RESETN; 4 of 87 endpoints miss, by 0.02898 ns in all
          fail removal/scan_shift/FF: -0.012451 ns (at least 0), trst_n to u_tap.dr_shift[12]$_DFFE_PN0P_/RESETN; 4 of 87 endpoints miss, by 0.03187 ns in all
          (the same at TT, and the same three in scan_capture)
  FAIL  gatesim      22 of 24 items passed, 2380 s
          fail synth/test=mbist,sram_fault=...: BENCH FAIL 3 misses in test=mbist, after: MISS 6141.73 ns
               test=mbist/mbist_faults: a pass with a fault in macro 2 reads MBIST_STATUS 001, expected 011
          fail final/test=mbist,sram_fault=...: the same
  SIGNOFF FAIL chalkline_mmu (not signed off): 27 passed; failed: gatesim, slack; not applicable: frozen, antenna, levels, faults, record
  own checks passed: scan-sim scan-check pnr-final-checks xcheck

Every other check passed, bench, coverage and mutants with the fixed RTL
among them. The figures went to ``runs/signoff.csv``.

Gate simulation of the stuck bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stuck bit never landed in the gate simulations. Sign-off flattens
each netlist once more before it simulates it, and that gives every
instance a prefix (``\u_u_tlb.g_way[1].g_bank[0].u_sram.u_macro``), while
the models matched the path from the plusarg only after a dot. The bench
then saw a clean pass where it expected macro 2 to fail. The models now
also take a path that starts after an underscore, and
``signoff run --only gatesim`` on the same layout with that change gave::

  PASS  gatesim      24 of 24 items passed, 744 s

Removal of the resets in the scan modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan modes time ``rst_n``, ``cfg_rst_n`` and ``trst_n`` as data, since
``test_mode`` bypasses the reset synchronizers, with the tester's minimum
input delay of 0 counted from the register nearest the mean clock arrival.
That register's clock is taken early and the capture register's late, each
with the 5% derate, and no common path is credited. At FF::

  0.2829 ^ u_tap.u_sync_status.stage1[8]$_DFF_PN0_/CLK       (reference, early, through the delay buffers)
  0.3381 ^ u_tap.dr_shift[12]$_DFFE_PN0P_/RESETN              (trst_n through three slew buffers)
  0.3177 ^ u_tap.dr_shift[12]$_DFFE_PN0P_/CLK                 (capture, late, through the same buffers)
  0.3505   data required time (10 ps uncertainty, 22.8 ps removal time)
  -0.0125  slack (VIOLATED)

The reference and the capture register share the delay buffers and the
first two levels of the ``tck`` tree, so 31.5 ps of the 34.8 ps between their
arrivals is the derate on a common path. For ``rst_n`` at SS the reference register sits at
the east end (``u_check.g_port[1].u_utlb.g_entry[4].entry_key[29]``) and
the reset synchronizer at the west end, with only the root in common. These
removal checks have been the tightest hold items since the test clocks were
balanced (+12.4 ps on ``cfg_rst_n`` in ``runs/010-signoff-pass.rst``), and
the flow's hold repair does not see them, because the layout SDC keeps the
resets' functional constraints so that repair does not pad the paths that
gate the ready outputs. In this layout the ``tck`` tree sits later against
``clk`` (its mean 30.6 ps after ``clk``'s at SS, against 18.7 ps in the
layout of ``68342b0``, with 16 delay buffers ahead of it instead of 15),
and the margin went.

The fix is a delay cell on the reset branches to the synchronizers and the
TAP registers only, put in by the routed ECO stage, which leaves the paths
to the ready outputs as they are. ``trst_n`` has a 16 ns budget and
``rst_n``'s recovery paths 950 ps of slack, so 20 to 30 ps costs nothing
there. It was not made in this round, because it needs a whole sign-off of
its own. Both modes stand in ``signoff/pending`` with their figures.


Worst paths
-----------

===========  ======  ========  ================================================  ============
mode         corner  check     path                                              slack
===========  ======  ========  ================================================  ============
func         SS      setup     ``ireq_asid[11]`` to ``u_iport.issue_code[72]``   +64.2 ps
func         FF      hold      ``u_main.s4_key[49]`` to
                               ``u_main.u_walker.g_slot[0].slot_key[49]``        +10.6 ps
scan_shift   SS      removal   ``rst_n`` to ``u_clk_reset_sync.stage1``          -12.5 ps
scan_shift   FF      removal   ``trst_n`` to ``u_tap.dr_shift[12]``              -12.5 ps
scan_shift   TT      recovery  ``trst_n`` to ``u_tap.tdo``                       +881 ps
===========  ======  ========  ================================================  ============

Other figures of the run: power 68.8 mW on the workload at TT, static drop
1.33% on VDD (9.33 mV at ``u_tlb.g_way[2].g_bank[0]``) and 1.58% on VSS
(11.1 mV at ``u_wcache.g_way[1]``) against 2.4%, ``clk`` port registers
within 18.9 ps of their mean (limit 62.5 ps), MBIST 3,617 ``clk`` cycles
in the bench, micro-TLB hit 5 cycles, main-TLB hit 9, 1.0 hits a cycle,
60,876 synthesized cells, cell area 13,837 um2 and die 51,534 um2 (goal at
most 51,535). The slack, power and IR figures rest on the SRAMs'
typical-only view and the requirements' macro power, so they are
estimates.

Not checked
-----------

The whole sign-off of the closing commit ran on a layout built in the
working folder from the committed files, with a clean clone linked to it,
rather than through ``make signoff``'s own rebuild, which ran at
``68342b0`` only. Gatesim with the fixed models ran alone (``--only
gatesim``), and the bench again alone after that change; the whole run has
not been repeated on them. The rtl check proved all but 4,643 of its 59,284
compare points and held those to 20,000 random cycles. Mutants 8 and 94
survive (a SEC-DED encoder input of the register file's copy and the
sequencer's command valid, ``runs/mutants.rst``). ``signoff run --release``
has not been run.
