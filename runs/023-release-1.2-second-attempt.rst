Release 1.2: second attempt at the placed-cell goal
====================================================

The first whole sign-off of 1.2 (``runs/022-signoff-1.2.rst``) failed on the
slew at two pins and left the placed-cell goal open at 77,744 logic cells
against 72,000. This record gives the layouts that followed it, the causes
that they found and the release run that ended the attempt.

How the trials ran
------------------

Every trial ran the flow with four threads in a folder of its own. Trials 21
to 25 ran from synthesis; later ones start from an earlier trial's saved
stage where only later stages changed (28 from 25's global placement, 29
from 28's tree, 30 to 32 from 29's global route). Trial 32 is the flow of
commit ``1e2351d``, and a run of that flow from a clean start gave trial
31's DEF byte for byte before the last change, so a restart from a saved
stage gives what a whole run gives. Cells are counted by
``scripts/cell_breakdown.py`` on the final DEF, without fill, taps, decap
and the ten SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 6 46 10 16 22

   * - trial
     - change
     - cells routed
     - flow setup / hold (ps)
     - sign-off
   * - 20
     - the layout of the first whole sign-off
     - 77,744
     - +82.1 / +8.5
     - setup +78.8, hold +8.9; slew fails at two pins
   * - 21
     - 20 with slew, capacitance and fanout repaired on extracted wires in
       the routed stage
     - 77,750
     - +82.3 / +8.5
     - slack and electrical pass
   * - 22
     - 21 with global placement keeping none of its own buffers (A6)
     - 76,278
     - +43.4 / +5.9
     - not run
   * - 23
     - 22 on the RTL whose delay line holds the complement in its second
       stage (A7, synthesis 58,871)
     - 73,635
     - +40.5 / +6.2
     - not run
   * - 24
     - 23 with hold repair stopping at its margin, routed hold aimed at 8 ps
       (A8)
     - 72,116
     - +12.6 / +8.0
     - not run
   * - 25
     - 24 with the key and tag stages holding the complement too (synthesis
       58,416), setup aimed 40 ps beyond zero, and the routed hold repair
       keeping setup above 30 ps
     - 72,205
     - +49.4 / +7.4
     - setup +39.4, hold +6.0
   * - 26
     - 25 with the placement's setup repair limited to failing paths
     - 72,577
     - +48.8 / +8.0
     - not run
   * - 27
     - 25 with setup repair spending spare slack on area
     - 72,959
     - +66.1 / +3.0
     - not run
   * - 28
     - 25 with each flop on a long net sized up before the placement's
       repair (A8)
     - 70,425
     - +37.2 / +7.8
     - not run; clk spread 66.5 ps, tck 42.3 ps after clk
   * - 29
     - 28 with ``cfg_clk`` and ``tck`` balanced on the routed wires instead
       of the global-route estimate
     - 71,553
     - +43.5 / +7.7
     - not run; clk spread 60.3 ps
   * - 30
     - 29 with early leaves of clk's free-running tree delayed (by their
       mean, 50 ps below the latest register)
     - 71,579
     - +43.5 / +7.7
     - power 64.41 mW; clk spread 60.3 ps
   * - 31
     - 29 with early leaves delayed by their earliest register, 45 ps below
       the latest
     - 71,574
     - +43.5 / +7.7
     - setup +58.1, hold +3.7; clk spread 56.4 ps
   * - 32
     - 31 with the routed hold repair aimed at 12 ps
     - 71,770
     - +43.5 / +10.5
     - see below

The flow's figures are its last report on extracted wires, hold for the
paths inside ``clk``. The flow times the paths between ``clk``, ``cfg_clk``
and ``tck`` with 55 ps of hold uncertainty for the chip's pin skew (R25),
where sign-off keeps 10 ps, and the column leaves those out. Sign-off's
figures are ``--only slack,electrical`` (``--only power`` for trial 30) on
the trial's DEF.

What the first sign-off's layout held
--------------------------------------

Trial 20's cells by cause, beside the last trial:

=====================================  ========  ========
cause                                  trial 20  trial 32
=====================================  ========  ========
synthesized netlist                    58,347    56,656
setup repair (rebuffer, split)         8,381     6,272
slew, capacitance and fanout repair    2,543     1,910
hold repair                            3,128     2,093
clock tree builder, trunk and taps     2,526     1,772
clock balance and leaf delays          192       230
``scan_en`` tree                       541       536
port buffers                           430       432
gate clones and remaps                 1,453     1,671
tie cells, lockup latches and other    203       198
logic cells                            77,744    71,770
=====================================  ========  ========

The flow's stage databases of trial 20 showed where the buffers came from.
Global placement took the design from 60,323 to 69,942 cells, about 8,500
of them repair buffers (``GPL-1013 Total timing-driven delta area: 536.82
(+11.57%)``), while the placement's own repair added 1,440 and the tree's
and the global route's repairs about 3,600 more. The hop from
``u_input_delay.stage1[100]`` to ``stage2[100]``, 90 um long, carried five
repeaters with 637.7 ps of setup slack and 147.5 ps of hold slack.

Causes and fixes
----------------

**Slew on the drawn wires.** The flow's extraction of trial 20 read three
pins over 320 ps at SS (``load_slew14253/A`` 368.8 ps, ``rebuffer12905/A``
360.1 ps, ``rebuffer6394/A`` 332.8 ps). Repair on those wires in the routed
stage (``flow/route_eco.tcl``) sized five cells and added six buffers, and
sign-off's electrical check passed on trial 21. The stage now also reroutes
the nets of cells that it resized in place.

**A6, placement's own buffers.** The layout tool's timing-driven global
placement buffers and sizes at overflows of 0.3 and 0.18 and keeps the
result by default. With ``GPL_KEEP_OVERFLOW`` at 0 it only weights nets by
timing, and trial 22 held 1,472 fewer cells than trial 21, although hold
buffers rose by 1,011 because the paths had fewer repeaters to delay them.

**A7, complements in flop chains.** The kit's scan flops give QN only, and
of the 7,397 inverters on flop outputs in synthesis, 1,913 fed only flop
inputs: 809 between the two stages of the checker's input delay, about 430
from its second stage into the checker, and 360 along the lookup's key and
tag stages. The middle stage of each chain now holds the complement
(``rtl/lockstep_delay.sv``, ``rtl/mmu_core.sv``), so neither hop around it
needs an inverter. Synthesis fell from 60,335 to 58,416 cells, the locked
bench passed 17 of 17 on the new RTL, and ``make equiv-1.1`` proved both
modules against 1.1's register by register (a copy of the delay line with
one bit changed fails it).

**A8, repair habits.** After global routing the hold repair of trial 23 met
its 5 ps margin at 1,691 buffers and went on to 2,906::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           10 |      18 |    1691 |            0 |    +0.6% |   7.551 |   0.000 | u_input_delay.stage2\[110\]...
        final |     493 |    2906 |            0 |    +1.0% |   7.551 |   0.000 | u_input_delay.stage2\[110\]...

The input ports then had 19 to 80 ps of hold (``axi_rdata[5]``: three hold
buffers and 83.9 ps at SS). The repair now stops at the margin, and hold
buffers fell from 3,111 to 1,564 (trial 24). Every flop also comes from
synthesis as SDFHx1, whose QN reaches the 320 ps limit near 22 fF, and
2,140 flop outputs carried 4,286 repair cells in trial 25; at global
placement 1,700 flops drove loads over 300 ps. Each flop whose farthest
load sees more than 240 ps now takes the smallest larger size that brings
it under (``flow/flop_drive.tcl``): 1,819 flops, 895 SDFHx2, 273 SDFHx3 and
651 SDFHx4. The placement's slew repair then found 2,439 violations instead
of 3,397 and added 2,836 buffers instead of 4,390, and trial 28 held 1,780
fewer cells than trial 25.

**Clocks.** Trial 28 failed two of the project's clock checks: clk's
registers spread over 66.5 ps (plan: 60), and ``tck``'s registers arrived
42.3 ps after clk's (limit 40). The global-route estimate puts clk's
registers about 40 ps later than the drawn wires do (median group 428 ps
there, 388 ps routed), and the test clocks had been balanced to it. They
are now balanced on the routed wires (trial 29: +5.9 and +14.8 ps). The
spread came from leaves of the free-running tree near the trunks, 30 ps
before clk's mean, while a few gated branches end 30 ps after it. Each
free-running leaf whose earliest register lies more than 45 ps before the
latest register now gets a delay buffer for each 20 ps (112 buffers), and
the spread is 56.4 ps (trial 31).

**Hold at sign-off.** Trial 31 met every own check but read +3.7 ps of hold
at sign-off (``scan_shift``, FF), on a scan hop from ``u_hold.stage1[147]``
under the east trunk to ``u_tlb.g_way[0].read_data[78]`` under the west
trunk. The flow read +9.6 ps on the same path. The data arrival agreed
within 0.1 ps, but sign-off put the capturing clock 5.6 ps later, almost all
of it on the west trunk's long net (``clk_trunk_west`` 33.4 ps against
29.2). The routed hold repair now aims at 12 ps, which added 360 buffers
(trial 32).

What did not help
-----------------

* Setup repair at placement limited to failing paths (trial 26): the
  option changed nothing there, the tree's repair inserted 4,535 buffers
  instead, and the layout held 372 more cells.
* Setup repair that gives spare slack to area (trial 27): 754 more cells,
  mostly setup buffers.
* Leaves delayed by the mean of their registers (trial 30): a leaf whose
  mean was late enough kept its earliest register 60 ps before the latest.

The repair is not smooth in the count. Trials 28 and 29 differ only in
whether the test clocks were balanced on the global-route estimate, yet
global route's setup repair sized cells alone in 28 and added 1,333
buffers in 29, from the same worst slack (-197.3 ps). A change anywhere in
the flow can move the count by about 1,000 cells, which is more than trial
32's margin to the goal (230 cells).
