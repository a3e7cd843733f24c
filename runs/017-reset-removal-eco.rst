Removal of the resets in the scan modes
=======================================

The whole sign-off of ``ce2237f`` (``runs/016-closing-signoff.rst``) failed
removal in ``scan_shift`` and ``scan_capture`` at four reset pins, -12.5 ps
at SS and at FF. This record gives the fix in the routed ECO stage and its
check by sign-off's timing groups.

Cause
-----

In the scan modes ``test_mode`` bypasses the reset synchronizers, and the
constraints time ``rst_n``, ``cfg_rst_n`` and ``trst_n`` as data with the
tester's minimum input delay of 0 counted from the register nearest the mean
clock arrival. The layout constraints keep the resets' functional bounds
(a maximum delay and no hold check), so that hold repair does not pad the
paths from ``rst_n`` to the ready outputs, and so no step of the flow saw
these removal checks. Their margin was what the clock trees left:
``runs/016-closing-signoff.rst`` gives the report lines, where 31.5 ps of
the 34.8 ps between the reference and the capture register is the 5% derate
on a clock path the two share.

Fix
---

``flow/reset_removal.tcl``, called by the routed ECO stage
(``flow/route_eco.tcl``) after its hold repair on extracted wires:

* gives the three resets the scan modes' minimum input delay (0 from the
  register at the mean arrival of their clock) and lifts their functional
  hold cuts, in that session only;
* lists every asynchronous reset or set pin behind the resets with its worst
  removal slack over both loaded corners;
* puts one ``BUFx2_ASAP7_75t_R`` ahead of each pin that is short of 10 ps,
  next to its register, on a branch of its own, and repeats for up to four
  rounds, so that no other load of a reset net is delayed and the paths to
  the ready outputs keep their delay;
* reports the list again after the nets are routed and extracted.

The aim of 10 ps keeps the margin that sign-off shows on the other hold
checks. The flow's session reads these checks 0 to 4 ps worse than sign-off
does (-16.6 ps against -12.5 ps at ``u_clk_reset_sync.stage1``, -12.8 ps
against -12.5 ps at ``u_tap.dr_shift[12]``).

Flow run
--------

The layout of ``ce2237f`` was copied and its routing stage run again with
6 threads from the saved global route (``5_1_grt.odb``), then fill, the
final report and the GDS (2 minutes). The route stage log::

  Reset removal on extracted wires: 87 asynchronous pins behind the resets, worst -16.55 ps
      -16.55 ps  u_clk_reset_sync.stage1$_DFF_PN0_/RESETN
      -12.84 ps  u_tap.dr_shift[12]$_DFFE_PN0P_/RESETN
      -12.79 ps  u_tap.dr_shift[13]$_DFFE_PN0P_/RESETN
       -9.15 ps  u_clk_reset_sync.stage2$_DFF_PN0_/RESETN
  Reset removal round 1: 4.56 ps at u_tap.dr_shift[12]$_DFFE_PN0P_/RESETN, one buffer ahead
  Reset removal round 1: 4.70 ps at u_tap.dr_shift[13]$_DFFE_PN0P_/RESETN, one buffer ahead
  Reset removal round 1: 8.91 ps at u_clk_reset_sync.stage1$_DFF_PN0_/RESETN, one buffer ahead
  Reset removal buffers: 7
  Nets routed again after the balance and hold repair: 193
  Reset removal after the repair: 87 asynchronous pins behind the resets, worst 10.11 ps

The router left no violation, and the final report gives setup +70.06 ps
and hold +8.95 ps (``func``, both corners loaded), against +70 ps and
+9.0 ps before. ``make pnr-clock-insertion`` gives the same clock insertion
delays, to 0.1 ps, as on the layout of ``ce2237f``. ``make handoff`` rebuilt
the views; the Liberty abstracts moved by at most 1 ps and were committed
with the fix (``c4171a6``).

Sign-off's timing on that layout
--------------------------------

``signoff run --only slack -j 6`` on this layout (16 minutes), with the two
removal rows still in ``signoff/pending``, gave::

  FAIL  slack        90 of 92 items passed, 954 s
          fail pending/removal/scan_shift/*: nothing fails under the pending row ...: remove the row
          fail pending/removal/scan_capture/*: nothing fails under the pending row ...: remove the row
  figures: period_ns=1.25 setup_slack_ns=0.064208 hold_slack_ns=0.010098

Every timing item passed; the two failures only ask for the rows to go,
and commit ``c4171a6`` removes them. Removal at the four pins that had
failed, in ``scan_shift`` (``scan_capture`` gives the same):

=======================================  =========  ==========  =========  =========
pin                                      before SS  before FF   after SS   after FF
=======================================  =========  ==========  =========  =========
``u_clk_reset_sync.stage1`` RESETN       -12.5 ps   -5.3 ps     +44.6 ps   +23.9 ps
``u_clk_reset_sync.stage2`` RESETN       -5.4 ps    -1.7 ps     +29.9 ps   +16.2 ps
``u_tap.dr_shift[12]`` RESETN            -5.5 ps    -12.5 ps    +49.7 ps   +16.4 ps
``u_tap.dr_shift[13]`` RESETN            -5.5 ps    -12.4 ps    +48.8 ps   +16.1 ps
=======================================  =========  ==========  =========  =========

The worst removal is now +10.1 ps at FF (``trst_n`` to
``u_tap.dr_shift[0]``, which took no buffer), which is also the worst of
all hold and removal checks in every mode; setup is +64.2 ps at SS, as
before.

``make signoff`` of the closing commit
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran in a fresh clone
of commit ``c4171a6`` with an empty ``build`` folder, beside a CI run for
the first 26 minutes. It synthesized the RTL (the same netlist, byte for
byte, as the working build), ran the flow to GDS with 6 threads (the same
DEF, byte for byte, as the flow run above), built the hand-off views and
read each back, and ran the whole sign-off with ten jobs beside the
project's own scripts. It took 88.6 minutes: 16 to build and 73 in the sign-off
command, and ended with::

  SIGNOFF PASS chalkline_mmu: 29 passed; not applicable: frozen, antenna, levels, faults, record
  own checks passed: scan-sim scan-check pnr-final-checks xcheck
  make signoff: sign-off passed and the project's own scripts passed

``record`` is not applicable because ``--record`` writes
``runs/signoff.csv`` instead of comparing with it; that file is committed
from this run. The two mutants that survive are 8 and 94, as before
(``runs/mutants.rst``).

Worst paths of that run:

===========  ======  ========  ==========================================================  ==========
mode         corner  check     path                                                        slack
===========  ======  ========  ==========================================================  ==========
func         SS      setup     ``ireq_asid[11]`` to ``u_iport.issue_code[72]``             +64.2 ps
func         FF      hold      ``u_main.s4_key[49]`` to ``u_main.u_walker.g_slot[0]``      +10.6 ps
scan_shift   FF      removal   ``trst_n`` to ``u_tap.dr_shift[0]``                         +10.1 ps
scan_shift   SS      setup     (tester budget of 4 ns at 100 MHz)                          +654 ps
===========  ======  ========  ==========================================================  ==========

Figures: setup +64.2 ps, hold +10.1 ps (the removal above), power
68.8 mW, static drop 1.33% on VDD (9.33 mV at
``u_tlb.g_way[2].g_bank[0]``) and 1.58% on VSS (11.1 mV at
``u_wcache.g_way[1]``), ``clk`` port registers within 18.9 ps of their mean
at SS, clock slew 27.9 ps, MBIST 3,617 ``clk`` cycles in gate simulation,
83,844 placed cells, cell area 13,838 um2, die 51,534 um2, router and deck
violations 0. Timing rests on the SRAMs' typical-only view and power on the
requirements' SRAM figures, so every slack, power and drop figure is an
estimate.

CI on the fix
-------------

``.ci/run`` passed whole at ``0b04116`` (the fix and the clock insertion
script), from a clean clone with an empty ``HOME`` and ``CI_THREADS=6``,
beside the ``make signoff`` above: 6 passed, 0 failed, 1,559 s, the longest
step the early sign-off (1,314 s).
