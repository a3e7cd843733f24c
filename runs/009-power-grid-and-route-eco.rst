Power grid over the SRAM row and the routed hold repair
=======================================================

The whole sign-off of run 2 of ``runs/008-scan-mode-closure.rst`` (the 53%
outline, commit ``eab46d3``) passed every check but three::

  FAIL  ir           0 of 2 items passed, 2846 s
          fail drop/VDD: 12.072 % (at most 2.4), 84.5 mV at u_wcache.g_way[1].u_sram.u_macro (119.72, 57.312)
          fail drop/VSS: 12.834 % (at most 2.4), 89.8 mV at u_wcache.g_way[1].u_sram.u_macro (119.72, 56.928)
  FAIL  drc          3 of 4 items passed, 3378 s
          fail rule/M6.W.2: 269 of 'Max. vertical width of M6 : 640nm' at (406.38, 35.48) in chalkline_mmu, ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for chalkline_mmu: run once with --record, and commit it
  SIGNOFF FAIL chalkline_mmu (not signed off): 26 passed; failed: ir, drc, record

Slack, electrical, crossings, clocks, sdc, constrained, exceptions, equiv,
rtl, lvs, gatesim (MBIST on the routed netlist) and power all passed. It
took 6,530 s with eight jobs. The constraint audit of each mode took about
50 minutes of it, one session a mode.

Drop at the SRAMs
-----------------

Every SRAM saw 40 to 85 mV, the standard cells in the row's channels up to
70 mV, and cells outside the row under 10 mV. The effective resistance from
the bumps to a walk-cache macro was about 14 ohm. A count of the grid's vias
showed why: the stacks from M5 to M8 stood only outside the row. The M6
keep-out over the row, which holds the M6 straps off the only east-west
signal layer there, also kept the grid generator from stacking through M6,
so the M5 straps over the row and the SRAM pins under them were fed from
the strips above and below the row along up to 40 um of 0.12 um M5.

The power hook now copies the stack of a crossing outside the row to every
crossing of an M5 and an M8 strap of the same net inside it (392 for VDD,
441 for VSS). The first try routed with 1,666 markers, all "Rect Only" on M6
at the new stacks, because the vias' own M6 pads differ in size. Each stack
now also gets one rectangle around its M6 and M7 pads, and the layout
routes clean. The same stacks outside the row had 20 rows of cuts and M6
pads 1.57 um tall, which broke M6.W.2. All stacks now keep four rows (M6
pad 0.29 um), which also leaves most M6 tracks over the row free.

Sign-off's IR check on that layout (``--only ir`` on ``build/flow_pdn``,
not committed as a run of its own)::

  PASS  ir           2 of 2 items passed, 1569 s
  Worstcase IR drop: 9.33e-03 V   Percentage drop  : 1.33 %   (VDD, u_tlb.g_way[2].g_bank[0])
  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.60 %   (VSS, u_wcache.g_way[1])

Hold after detailed routing
---------------------------

That layout ended with one hold miss in the flow's final report, -4.24 ps
at the slow corner on the SI pin of ``u_dport.g_entry[3].request_entry[3]``.
Repair after global routing works to a 15 ps margin on estimated wires, so
the extracted wires of detailed routing took about 19 ps from that hop.
A layout with the margin at 25 ps instead (``build/flow_h25``) met hold but
took 12,750 hold buffers after the tree against 2,052, and missed the clock
checks, so it was not kept.

``flow/route_eco.tcl`` now runs after detailed routing. It extracts the
routed layout, repairs hold to a 5 ps margin, legalizes the new buffers in
their regions and routes again only the nets that they touched::

  Routed hold WNS before the repair: -4.27 ps
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 186 hold buffers.
  Nets routed again after the hold repair: 314
  [INFO DRT-0199]   Number of violations = 0.
  Routed hold WNS after the repair: 14.45 ps

The stage took 22 seconds.

==================================  ================  ================  ================
figure                              run 2 of 008      grid fixed        with repair
==================================  ================  ================  ================
setup WNS, flow final report        +26.4 ps          +42.5 ps          +41.1 ps
hold WNS, flow final report         +7.5 ps           -4.2 ps           +14.6 ps
router DRC markers                  0                 0                 0
global-route congestion (edges)     2,923             2,608             2,608
M6 use at global route              50.7%             52.7%             52.7%
flow's own drop estimate            14.9%             4.5%              4.5%
utilization                         53.3%             53.0%             53.0%
clk skew, SS (plan: 60 ps)          53.8 ps           63.5 ps           63.5 ps
==================================  ================  ================  ================

The last column is the layout in ``build/flow``, made with 6 threads from
commit ``09db5e3``. It has 84,055 logic cells (13,850 um2) beside 6,445 taps
and the ten SRAMs. Its clk registers lie 63.5 ps apart, over the plan's
60 ps. The earliest are gated micro-TLB registers of ``u_check`` at 466.6 ps,
against a mean of 505.3 ps. That miss stands in ``signoff/pending``.
