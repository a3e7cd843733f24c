First placement and global route
================================

The synthesized netlist (82,817 cells, 19,517 registers, ``UTLB_ENTRIES`` as
synthesized) was placed with the functional SDC at the slow and fast corners,
ideal clocks, 40 ps setup uncertainty and 5% derate (10% on the SRAMs). The
SRAM timing rests on the typical-only fakeram view, so every slack here is an
estimate. No clock tree was built.

Outline
-------

The first estimate of 418 x 105 um assumed 10,500 um2 of cells. Synthesis
gave 11,850 um2 of cells beside 12,640 um2 of SRAMs, and the scan swap of
19,430 flops brought the cells to 13,581 um2. At 53% with the macros that
needs 49,500 um2 before repair, so we took 455 x 113.4 um (51,597 um2, 4.0:1).
Placement with repair then measured 53.0%. The copy regions came out at
64.7 um (u_main) and 71.0 um (u_check), with 29.9 um left for the comparator.

Runs
----

========  =======================================  ========  ==========  ========  ===========================
Run       Change                                   WNS (ps)  TNS (ps)    Hold      Overflow at global route
========  =======================================  ========  ==========  ========  ===========================
1         delay line shared                        -284      -59,782     -17.6     not run
2         delay line stage 2 in the u_check region -161      -8,137      -9.0      1,542 tracks on 1,346 edges
========  =======================================  ========  ==========  ========  ===========================

Hold is the fast-corner worst slack with ideal clocks, before any hold repair.

Run 1 missed by 284 ps, and every one of the worst paths started at the
checker's input delay line::

  u_input_delay.stage2[66]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  51.0 fF  300.9  300.9
  rebuffer14597/Y (BUFx3_ASAP7_75t_SL)                                320.4  621.2
  ...
  u_check.s1_key[14]$_SDFF_PP0_/D                                           1486.5   -284.0 (VIOLATED)

Both delay stages are shared cells, and the placer put them near their
source at the port queues, so the wire across the block to the checker fell
inside the checker's own lookup cycle. We moved stage 2 (816 flops and the
reset stage) into the u_check region. The crossing now lies between the two
stages, which have nothing else to do in that cycle. Run 2 gained 123 ps of
WNS and cut TNS by a factor of seven.

What is left in run 2 is of two kinds. Stitched scan inputs (``SI``) are
timed in the functional mode and are the worst endpoints (-161 ps on
``u_check.entry_req[851]/SI``), and the main copy's read of the corrected TLB
data misses by 157 ps (``u_main.s3_data[376]/D``). The second is the SRAM
read and SEC-DED correction in one cycle, which can move into
a stage of its own, as the specification allows.

Global route
------------

The route check of run 2 (``make pnr-route-check``) left 1,542 tracks of
overflow against the adjusted capacity on 1,346 gcell edges, all with free
tracks, and 0.3% of the die above 100%::

  M2   31.42%   346      M5   17.83%   4
  M3   27.05%     6      M6   50.44%   310
  M4   48.22%   876      M7   19.11%   0
  Tightest area (386.5, 18.2) (388.7, 20.5) um: 109%

The congestion sits in the 14.7 um strip below the SRAM row and at the
comparator's south-west corner, where the
east-west traffic and the AXI pins meet. Over the SRAMs themselves M6 is
loaded to about half. With global-route wires the slow-corner WNS reads
-371 ps and TNS -34,765 ps, against -161 and -8,137 ps at placement.

Checks
------

``make pnr-checks`` passes on run 2 after two fixes. The flow check first
failed on 42 loose supply pins (``scan_out_buffer_0/VDD`` and others), cells
that scan stitching adds after the grid is connected. A global connect
before detailed placement now joins them. The floorplan check first failed
on the scan enable, because the repair tree of ``scan_en`` uses inverter
pairs, and it now follows both kinds of cell. On a copy of the placed DEF
with ``ireq_va[0]`` moved to the south edge the floorplan check fails as it
should::

  FAIL pin sides: 523 pins, {ireq_va[0] on south}
  check_floorplan: 1 failed

Not run: the clock tree, detailed routing, IR drop and early sign-off on
this layout. The WNS target of about 60 ps below the period is not met.
