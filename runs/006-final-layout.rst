Final layout of the frozen RTL
==============================

The frozen RTL (six micro-TLB entries a port, main-TLB read register, parity
over the held control fields) synthesized to 60,495 cells and 19,270
registers with 169 clock gates. The worst slack by ideal clocks and fan-out
wires was -164 ps, on clock-gate enables. The floorplan, taps and hooks of
``004-gated-netlist.rst`` were kept. The flow SDC now only sources the
functional constraints, so the layout is timed exactly as sign-off times
the functional mode, with ``rst_n`` and ``trst_n`` at the clock edge and
``scan_out`` held to the translation ports' budget.

Run 3 is the layout in ``build/flow`` (``6_final.def``, ``6_final.gds``,
``6_final.odb`` and ``6_final.v`` under ``results/asap7/chalkline_mmu/base``).

Clock skew
----------

Run 1 met timing at once, but the registers of clk lay 94 ps apart at the
slow corner. The balance after the tree had brought every group within a
buffer of its target on placement wires, and repair and global routing then
moved the groups apart again. The small gated groups of the checker's walker
ended earliest and the shared taps latest::

  clk: 19160 registers, arrival 373.5 to 467.0 ps, mean 429.0 ps
  FAIL clk skew: 93.5 ps, limit 60.0 ps

The balance now lives in ``flow/clock_balance.tcl`` and runs a second time
in the global-route hook, on global-route wires, with every tap and clock
gate as a group. Each delay buffer ahead of a gate loads the feed that the
tap hangs on, so the latest group moved up by 21 ps in the second run's two
rounds, and run 3 takes three::

  Balance round 0: 175 groups, earliest 425.3 ps, median 458.3 ps, target 495.7 ps, latest 502.5 ps
  Balance round 1: 175 groups, earliest 471.4 ps, median 492.3 ps, target 513.9 ps, latest 513.9 ps
  Balance round 2: 175 groups, earliest 501.9 ps, median 515.7 ps, target 526.9 ps, latest 526.9 ps

The second balance costs about 500 BUFx4 cells and 44 ps of insertion.
Run 2 used an older SDC with ``scan_out`` cut, so it was routed again.

==============================  =========  =========  =========
Figure (clk, slow corner)       Run 1      Run 2      Run 3
==============================  =========  =========  =========
Register skew                   93.5 ps    60.4 ps    51.3 ps
Latest register                 467.0 ps   512.9 ps   510.8 ps
Clock buffers                   4,409      4,872      5,128
Setup WNS (flow report)         +26.1 ps   +26.3 ps   +44.7 ps
Hold WNS, fast (flow report)    +13.0 ps   +11.8 ps   +13.7 ps
==============================  =========  =========  =========

The port-path registers now sit between 25 ps before and 17 ps after the
mean arrival at either corner, measured with the mean that the port
budgets use. The 196 gated port-queue request registers, which the older
netlist's layout left up to 66 ps early, are among them.

Clock-gate enables
------------------

Gates hang on their tap's feed, so a gate sees clk about 230 ps before the
registers that launch its enable. Repair closed these paths, and with the
delay buffers ahead of the gates the worst enable setup at the slow corner
is +62 ps::

  u_iport.g_entry[11].u_request_gate.u_icg/ENA (ICGx4_ASAP7_75t_L) 1440.04 1378.00   62.05 (MET)

Results of run 3
----------------

Timing comes from a session that reads the flow's extracted parasitics for
each corner before the SDC, as sign-off does. It gives 17 ps less setup
slack than the flow's final report, on the same port-queue path.

===============================  ====================================
Figure                           Value
===============================  ====================================
Setup WNS / TNS, slow            +27.9 ps / 0
Hold WNS / TNS, slow             +28.8 ps / 0
Setup WNS / TNS, fast            +307.3 ps / 0
Hold WNS / TNS, fast             +13.7 ps / 0
Slew, capacitance, fanout        no violators
Overflow after repair            2,644 tracks on 2,326 gcell edges
Router DRC markers               0
Logic cells (no fill or taps)    83,579 (13,836 um2)
Utilization                      51.7% (cells, taps and SRAMs)
SLVT share                       1.3% (1,076 cells)
clk skew / latest register       51.3 ps / 510.8 ps
cfg_clk skew / latest register   1.2 ps / 114.0 ps
tck skew / latest register       3.9 ps / 126.4 ps
Port-path registers from mean    -25.1 to +16.7 ps
===============================  ====================================

Every check of ``make pnr-final-checks`` passes on run 3 (floorplan, flow,
cells and clock), as do ``make scan-check`` and ``make scan-sim`` on
``6_final.v``::

  PASS chain lengths: 959 to 960 flops, 19183 in all
  PASS scan shift: 20 chains, 19183 flops, 1024 shifts, 1317 scan_out samples and every flop as described

The clock check was also run with the skew limit set to 40 ps, where it
fails as it must::

  FAIL clk skew: 51.3 ps, limit 40.0 ps

The floorplan check first failed on run 1 because 1,181 scan flops reach
``scan_en`` through more than 30 buffers and inverters. The scan enable is
held constant in the functional mode, so its repair builds a deep chain
rather than a tree. The trace now follows up to 200 cells.

Upper layers
------------

The grid's M6 to M7 and M8 to M9 via arrays keep the cut pitches set in
``flow/pdn.tcl``. The KLayout deck's rules for V5 to V8, M8 and M9 alone
were run on the whole GDS of run 3. They found no spacing or width marker.
The only markers were on rules that stock blocks also break (V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2, 199 in all).

Not checked
-----------

The whole sign-off has not been run on run 3. Equivalence of the routed
netlist, IR drop, the scan and MBIST modes' timing, the clock-pin slew at the
typical corner (38.8 ps at most by the tree builder's estimate) and the rest
of the DRC deck were not run here.
