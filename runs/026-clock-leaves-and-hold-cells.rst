Clock leaves and hold cells
===========================

The sign-off of the repaired RTL at ``7e12168`` left two misses: the clock
slew at 8 register pins of one leaf (68.85 ps at TT against 60 ps), and
73,061 placed logic cells against the goal of 72,000. This record gives the
cause and mend of each, the layouts that led there, and the two whole
sign-offs of this round. The netlist is the same in every run (synthesis of
``7e12168``, 58,893 cells), and every layout ran the flow with four threads.

The slow clock leaf
-------------------

The tree builder aims its leaves at 60 ps of slew at SS, and it estimates
leaf wires on M5. The failing leaf, ``clkbuf_leaf_76_clk_trunk_west_out``,
drives 15 registers spread over 46 by 18 um beside the SRAM row, and the
router drew it on the lower layers. The flow's own extraction read 78.4 ps at
SS on its worst pin, and sign-off 77.3 ps at SS and 68.85 ps at TT. Four
other leaves ended between 61 and 99 ps at SS on clock-gate pins, which the
slew check does not count.

The routed stage now looks for such leaves on its first extraction. Each
tree buffer whose register or clock-gate pins see more than 60 ps at SS gets
a twin on its own input net, placed among the half of its pins that lie
further along the leaf's longer side, which the twin then drives. The
touched nets are routed again before the clock balance and hold repair run
(``flow/route_eco.tcl``). From the committed global route, six leaves were
split, and the worst clock pin went from 99.3 to 56.0 ps at SS on the flow's
extraction (73,079 logic cells, setup +64.2 ps and hold +11.5 ps on the
flow's last report).

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` at ``c9a565e`` on
that layout::

    FAIL  clocks       44 of 45 items passed, 2867 s
            fail pending/slew/*: nothing fails under the pending row chalkline_mmu:clocks:slew/*: remove the row
    OPEN  goals        8 of 9 items passed, 0 s
            fail placed_cells: 73079 (at most 72000) [open: ...]
    SIGNOFF FAIL chalkline_mmu-1.3 (not signed off): 28 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, record

Every register clock pin was within the limit in every mode (``slew/func/TT:
0 of 19322 pins over``), so the clock check failed only on the pending row
that the miss had needed, which then went. Setup was +72.9 ps, hold +7.0 ps
and power 64.83 mW, and every own check passed beside the run (62 minutes).

Where the cells went
--------------------

``scripts/cell_breakdown.py`` on that layout counted 2,178 hold cells, and
917 of them sat on the nets of 188 input ports, about five for each bit of
``ireq_va``, ``dreq_va`` and ``axi_rdata``. The ports' capture registers sit
behind the queues' clock gates. On the two hold paths that we read in the
flow's report, from ``dreq_va[20]`` and ``ireq_asid[3]``, the capture
register sees the clock 30 and 37 ps after the reference register of the
port budgets at FF, so an input that arrives at the edge needs that much
delay and the 10 ps uncertainty on top. The hold
repair padded these nets with BUFx2 and BUFx4, about 15 ps each at FF,
because the platform's list of cells to avoid (``*xp*``) also bars the delay
cells HB1 to HB4. The routed stage never set that list, and its repair had
already used 354 HB cells.

The flow now frees the delay cells in the steps after the tree and after
global routing (``flow/cts_repair.tcl``, ``flow/route_repair.tcl``). On three
placements the hold cells fell to 1,327, 1,381 and 1,293, almost all of
them HB cells, and
on the same placement without them hold took 2,165. The layout tool's setup
repair after the tree also pads hold ends that miss by far, although the
flow asks it for setup alone: 1,338 buffers there on the committed flow, 118
with the delay cells.

The sign-off at ``7e12168`` had read setup 49 ps above its 25 ps goal, and
the repairs' default price of 1.2% of cell area for 1% of the period bought
that slack. The flow now sets half that price (``set_opt_config
-area_per_period 0.6`` in ``flow/floorplan.tcl``). With the delay cells the
two prices gave 72,160 and 71,569 logic cells. That difference is within the
repair's scatter, since layouts that differ in one early setting moved by up
to 1,500 cells in this and the last round, so the delay cells are the lever
that we can count on, and the price helps on these two runs only.

The layouts
-----------

Cells as above, setup and hold from the flow's last report on extracted
wires. ``leaves`` is the flow with the split leaves, the start of every
other row. ss and ssnp ran before the split was written, so their routed
stage splits no leaf. On ``leaves`` the split added 18 cells.

==========  ================================================  ======  ============  ====  ========
layout      change from ``leaves``                            cells   hold cells    WNS   hold
==========  ================================================  ======  ============  ====  ========
leaves      none                                              73,079  2,178         +64   +11.5
ss          setup repair spends slack beyond its aim on area  73,451  2,095         +44   +11.8
np          no port buffers                                   73,336  2,250         +71   +7.4 (1)
ssnp        both                                              73,677  2,156         +50   +7.8
b1          tree's gate balance aimed 25 ps low               75,547  2,548         +18   +5.1
b2          b1, and the global-route balance too              74,291  2,368         +39   +5.4
hb          delay cells for hold                              72,160  1,327         +24   +11.8
ng          no slew repair on global routes                   73,840  2,149         +0.4  +11.7
sb          hb, placement repair told to add no buffers (2)   71,661  1,381         +26   +11.7
ap          hb, half the price of speed                       71,569  1,293         +34   +11.9
apo         ap's placement, no delay cells                    72,857  2,165         +27   +9.2
==========  ================================================  ======  ============  ====  ========

(1) The routed stage's own report read -26.8 ps on a reset removal check of
the scan modes, which its repair did not mend.

(2) The layout tool accepted ``-skip_buffering`` and also ``-sequence``
without ``buffer`` there, and still inserted 5,132 buffers. Both runs came out
alike, different from ``hb``, and the option was not kept, since it does not
do what it says. The run with ``-sequence`` was stopped at global routing.

Without the delay cells, the balance offsets took up to 1,428 delay buffers
in the routed stage's leaf lift, because the leaves then ended early, and
with no slew repair on global routes the setup repair there added 2,710
buffers instead. Spending slack on area gave more cells here, as it did for
release 1.2.

The flow's extraction and sign-off disagree on where the queues' gated banks
sit in the tree. At SS the flow puts the input capture registers within -20
to +16 ps of the mean of clk's registers, and sign-off puts
``u_dport.g_entry[10].request_entry[20]`` 41 ps after its reference
register. Hold at the input ports is met in both, with 14.9 ps at FF at
sign-off for ``dreq_va[20]``, and the cause of the gap was not found.

The whole sign-off
------------------

The layout of ``ap`` is that of the committed flow (``9cbd2d4``), DEF MD5
``6b8cac2cf81995685763f506171bd63f``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` at ``6b472e9``, in
the checkout whose build held that layout, rebuilt the hand-off views and
ran the sign-off command beside the project's own checks. A clean clone of
``9cbd2d4`` rebuilt the DEF byte for byte with four threads. Sign-off's
verdict lines (``build/signoff.log``), a selection::

    PASS  bench        17 of 17 items passed, 570 s
    PASS  electrical   25 of 25 items passed, 1010 s
    PASS  slack        90 of 90 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  clocks       44 of 44 items passed, 2626 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... power_mw=64.77 ... setup_slack_ns=0.051286 hold_slack_ns=0.006337 ...
    SIGNOFF PASS chalkline_mmu-1.3: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup is an output check, ``rst_n`` to ``err_pair[0]`` at SS
(+51.3 ps), and the worst register path has +102.2 ps. The worst hold is
+6.3 ps at FF in every mode, from ``u_hold.rel_wc_wr_data[9]`` into a
walk-cache SRAM's write data. At SS and TT the worst hold lies at the
input ports (+11.4 ps and +13.4 ps). The worst register clock pin sees 38.1 ps at TT. Every
own check passed beside the run (scan-sim, scan-xprop, scan-check with 20
chains of 961 to 962 flops, pnr-final-checks with clk's registers 55.5 ps
apart, xcheck, bench-assertions, abstract-route-check and
abstract-pins-check), in 59 minutes. The mutants check caught 29 of 30 over
all modules and 19 of 20 in control logic, with the same survivors as
before (14 and 103). ``bash .ci/run`` passed at ``6b472e9`` from a clean
clone with an empty HOME, beside this run at ``CI_THREADS=4`` (7 passed, 0
failed, 1,531 s).

Figures
-------

=====================  ==================  ===================  ===================
figure                 release 1.2         repaired, 7e12168    repaired, 6b472e9
=====================  ==================  ===================  ===================
setup at SS            +56.3 ps            +74.4 ps             +51.3 ps
hold, every mode       +6.9 ps             +6.5 ps (FF)         +6.3 ps (FF)
power of the workload  64.48 mW            64.75 mW             64.77 mW
IR drop VDD / VSS      1.34% / 1.57%       1.34% / 1.57%        1.34% / 1.57%
synthesized cells      58,406              58,893               58,893
placed logic cells     71,770              73,061               71,569
hold cells             2,093               2,194                1,293
clk spread (own)       56.4 ps             49.2 ps              55.5 ps
clock slew at TT       within 60 ps        68.85 ps (fail)      38.1 ps
verdict                PASS (release)      FAIL                 PASS
=====================  ==================  ===================  ===================

The goals are met by 431 cells, 1.3 ps of hold and 26.3 ps of setup. The
cell margin is less than the repair's scatter between layouts, and the
hold margin is 0.6 ps smaller than at ``7e12168``.

Not run or unchecked: the ``--release`` run; the repeat of each layout with
a second netlist or seed, which would tell the price's effect from the
scatter.
