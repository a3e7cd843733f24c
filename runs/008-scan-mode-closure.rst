Scan-mode closure and the 53% outline
=====================================

The first whole sign-off (``runs/007-first-signoff.rst``) failed only in
the scan modes and on the scan enable's slew. Both had one cause each, and
both were fixed in the layout scripts before the next run. The RTL and the
synthesized netlist are those of the freeze (``1ad2c14``, 60,495 cells).

Causes and fixes
----------------

**Test clocks.** In the scan modes the tester drives ``clk``, ``cfg_clk``
and ``tck`` together, and sign-off times the crossings between them and
every input against its own clock's mean arrival. The trees of ``cfg_clk``
and ``tck`` reached their registers after about 115 ps, against 510 ps for
``clk``, so each path from those domains or their ports into ``clk``
registers missed hold or removal by up to 0.33 ns. The balance rounds after
the tree and after global routing now take the roots of ``cfg_clk`` and
``tck`` as two more groups, so delay buffers go ahead of them until their
registers see the edge with ``clk``'s. A group that took a chain of
buffers measures its own step per buffer for the next round, because a
chain ahead of a root adds about 19 ps a buffer at SS rather than the 25 ps of one ahead
of a tap. The layout SDC also takes back the hold cuts between the clocks
and from the register port's inputs, so that repair pads what skew and
variation leave. The resets keep their functional constraints. A first try
that also checked them in the layout padded ``rst_n`` with hold buffers and
broke the ready outputs' setup by 0.30 ns, so it was dropped.

**Scan enable.** The functional mode holds ``scan_en`` at 0, so the timer
sees no slew on it and repair only ever buffered it for load, into chains
more than 30 cells deep. ``flow/scan_enable_tree.tcl`` now builds the tree
after stitching, by location, and marks it dont-touch. A first form clustered
by count alone and left repair to drive the upper levels, which it could not
see; its long branches reached 2.4 ns of slew when timed with ``scan_en``
free. The form that was kept bounds each cluster's extent and carries the
enable on two spines along the strips under and over the SRAM row. Timed
with ``scan_en`` free on placement wires, its worst slew per level was::

  leaves 131 ps, branches 62 ps, top branches 72 ps, spines 125 ps,
  riser 34 ps; 1,045 cells, at most 11 from the pin

**Outline.** With the layout clean, the flow moved to the outline derived
for 53% at the freeze (core 449.064 x 112.05 um). Run 2 below is that
layout.

Runs
----

Both runs went from the same netlist to GDS. Run 1 kept the core of the
first full pass (455.004 x 113.4 um) and ran with 8 threads, run 2 used the
53% outline and 4 threads.

==================================  ================  ================  ================
figure                              final layout 3    run 1             run 2
==================================  ================  ================  ================
placed WNS, ideal clocks            +11.3 ps          +43.2 ps          +90.6 ps
hold buffers, tree / global route   not recorded      1,995 / 3,914     2,052 / 4,534
setup WNS, flow final report        +44.7 ps          +6.9 ps           +26.4 ps
hold WNS, flow final report         +13.7 ps          +9.1 ps           +7.5 ps
router DRC markers                  0                 0                 0
global-route congestion (edges)     2,326             2,985             2,923
logic cells (no fill or taps)       83,579            82,610            not counted
cells, taps and SRAMs               26,667 um2        26,641 um2        26,812 um2
utilization                         51.7%             51.6%             53.3%
clk skew / latest register, SS      51.3 / 510.8 ps   57.5 / 518.6 ps   53.8 / 529.0 ps
cfg_clk latest register, SS         114.0 ps          523.3 ps          525.5 ps
tck latest register, SS             126.4 ps          509.3 ps          545.4 ps
cfg_clk mean against clk's          not measured      +32.8 ps          +16.8 ps
tck mean against clk's              not measured      +17.2 ps          +36.7 ps
==================================  ================  ================  ================

The test clocks end up to 37 ps after ``clk`` rather than on it, because the
balance aims every group at the latest tap group, not at the mean. The clock
check holds them to 40 ps.

On run 1, ``signoff run --only slack,electrical`` passed every mode and
corner. It failed only because the pending rows for the scan-mode hold,
removal and slew had nothing left under them::

  FAIL  electrical   25 of 26 items passed, 1238 s
          fail pending/slew/*: nothing fails under the pending row chalkline_mmu:electrical:slew/*: remove the row
  FAIL  slack        90 of 92 items passed, 1243 s
          fail pending/hold/scan_*: nothing fails under the pending row chalkline_mmu:slack:hold/scan_*: remove the row
          fail pending/removal/scan_*: nothing fails under the pending row chalkline_mmu:slack:removal/scan_*: remove the row
  figures: period_ns=1.25 setup_slack_ns=0.029387 hold_slack_ns=0.003569

The worst scan-mode hold on run 1 was +3.6 ps at FF, ``cfg_rst_n`` into
``u_cfg_reset_sync.stage1`` (removal). A whole sign-off of run 1 was started
and stopped after crossings (18 of 18) once run 2 had routed, so that the
whole run would be made on the outline that the design keeps.
