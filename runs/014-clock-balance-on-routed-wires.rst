Clock balance on routed wires, and the hold buffers on dreq_asid
=================================================================

The signed-off layout (run "route hold repair", commit ``09db5e3``) clocks
its ``clk`` registers from 466.6 to 530.1 ps at the slow corner, 63.5 ps
apart against the plan's 60 ps, and the project's clock check fails::

  clk: 19160 registers, arrival 466.6 to 530.1 ps, mean 505.3 ps
    earliest u_check.g_port[1].u_utlb.g_entry[4].entry_ppn[13]$_DFF_P_/CLK
  FAIL clk skew: 63.5 ps, limit 60.0 ps

Why the east end is early
-------------------------

We grouped every register under its clock gate or tap and compared each
group's mean arrival on the global-route estimate, where the second
balance round works, with the extracted layout. On the estimate the 175
groups spread over 28 ps (537.6 to 565.5 ps). Once the wires were drawn
they spread over 50 ps (477.6 to 527.7 ps). Every group came out earlier,
but by 30 ps in the west and by up to 64 ps at the east end, where the
checker copy sits. Almost all of the difference is on the trunk, before
any gate:

==================  ========  =======================  =======================
buffer              x (um)    input, estimate (ps)     input, extracted (ps)
==================  ========  =======================  =======================
``clk_root``        224.6     4.8                      4.5
``clk_trunk_west``  128.9     67.9                     53.6
``clk_trunk_east``  383.5     90.7                     66.6
``clk_feed_1``      106.1     133.4                    108.5
``clk_feed_3``      341.2     158.6                    120.2
``clk_feed_5``      426.2     157.1                    120.2
``clk_tap_5``       426.9     353.7                    311.7
==================  ========  =======================  =======================

The trunk nets run 100 to 160 um on M5 to M7 without a non-default rule,
and the estimate's layer resistance and capacitance overstate their delay
against the extraction rules, the more the longer the net. The balance
after global routing therefore gave the east groups too few delay buffers.
The repair after it and the delay buffers ahead of the gates are not the
cause: the gates' own delay and their local nets moved by under 2 ps
between the two views.

Fix
---

``flow/route_eco.tcl`` now extracts the routed layout and runs one more
balance round on the extracted arrivals (``balance_clock_groups`` with an
empty parasitics option keeps the extracted ones) before its hold repair.
It aims one delay buffer (25 ps) below the latest group, so that only
groups more than a buffer and a half early take one. A first try aimed
10 ps below the latest group. It moved 83 groups, and the hold repair that
followed put a buffer on the D pin of ``u_main.resp_pa[49]``, which took
10 ps from the worst setup path. The kept setting moves the 14 gated groups
at the east end by one buffer each.

The routed hold repair then reads the SDC again, so that the port budgets
count from the register nearest the mean on the routed tree, which is the
one that sign-off picks. Before, the repair kept the pick of the tree
stage (``u_check.s3_key[3]``), which the routed tree leaves 10.8 ps early at
the fast corner, and it padded inputs that sign-off does not see as short.

=================================  =====================  =====================  =====================
figure                             route hold repair      routed balance 25 ps   routed SDC reread
=================================  =====================  =====================  =====================
``clk`` registers, slow            466.6 to 530.1 ps      480.8 to 530.1 ps      480.8 to 530.1 ps
``clk`` skew (limit 60 ps)         63.5 ps, fails         49.3 ps                49.3 ps
``clk`` mean arrival               505.3 ps               508.3 ps               508.3 ps
``cfg_clk`` / ``tck`` to clk mean  +20.6 / +21.7 ps       +17.6 / +18.7 ps       +17.6 / +18.7 ps
delay buffers after routing        0                      14                     14
hold buffers after routing         186                    250                    110
setup WNS, flow's final report     +41.1 ps               +41.1 ps               +37.6 ps
hold WNS, flow's final report      +14.6 ps               +11.1 ps               +11.1 ps
logic cells (no SRAMs)             84,055                 84,133                 83,993
router markers                     0                      0                      0
=================================  =====================  =====================  =====================

The last two layouts share the global route of the first. In the last
one the flow's final report uses the same reference register as
sign-off, so its setup figure is the comparable one. The worst setup path
there is ``u_input_delay.stage1[241]`` at +37.6 ps. Sign-off's timing
checks on the middle layout (``--only slack,clocks,electrical,corners,parasitics``
on ``build/flow_skew2``) passed slack, electrical, corners and parasitics.
The whole sign-off of the closing commit judges the kept layout.

The three hold buffers on dreq_asid[4]
--------------------------------------

The worst setup path of the signed-off layout runs from ``dreq_asid[4]``
through three hold buffers on the port's stem, ahead of its input buffer,
into the SEC-DED encoder of the stored request and on to
``u_dport.issue_code[77]``. The buffers serve the short paths from the same
port straight into the twelve ``request_entry`` registers, and on the stem
they delay the long path as well::

  Startpoint: dreq_asid[4] (input port clocked by clk)
  Endpoint: u_dport.issue_code[77]$_DFF_P_
  Corner: slow
   497.1  497.1   clock network delay (propagated)
   560.0 1057.1 v input external delay
    39.6 1100.4 v hold21032/Y (BUFx4_ASAP7_75t_R)
    52.1 1152.5 v hold21033/Y (HB2xp67_ASAP7_75t_R)
    54.8 1207.3 v hold21034/Y (HB2xp67_ASAP7_75t_R)
    36.4 1243.6 v hold28428/Y (HB1xp67_ASAP7_75t_R)
    33.2 1276.9 v input304/Y (BUFx2_ASAP7_75t_SL)
  ...
          39.7   slack (MET)

They were asked for in the functional mode at the fast corner, by the
repair after the clock tree (``flow/cts_repair.tcl``, 15 ps hold margin on
placement wires), and no scan mode had a part in it. The minimum input
delay of 0 counts from the early arrival of the reference register, and
the capture register is timed with its late arrival. At the tree stage, on
the flow's own estimate::

  Corner: fast
   226.0  226.0   clock network delay (propagated)
     0.0  226.0 v input external delay
   ...
   270.5  270.5   clock network delay (propagated)      (request_entry[52] of entry 7)
          16.6   slack (MET)                            (with the three buffers)

Without the 5% derates the two arrivals are 237.9 and 257.6 ps, so the
capture register was clocked 19.7 ps after the reference. The derates add
about 24 ps, the hold uncertainty 10 ps and the repair margin 15 ps, which
the three buffers cover. The balance after global routing and the real
wires then took the 19.7 ps away. On the routed layout the capture register
is 1.5 ps before the reference without derates, and the path's hold slack
at the fast corner is +55.4 ps with the buffers, against about -17 ps
without them. So the lateness of the register that asked for the buffers
was a state of the tree stage that the later rounds removed, and the
derates, the uncertainty and the budget itself are the specification's.

The fourth buffer (``hold28428``) was put in by the routed hold repair
working against the stale reference register. With the SDC read again
there, it is gone, and so is its twin on ``dreq_asid[0]``.

Two ways to stop the tree stage's hold repair from padding for a skew that
the later rounds remove were tried and not kept. Setup-only repair after
the tree (``repair_timing -setup``) still repaired hold in this version of
the tool (1,377 hold buffers instead of 2,243) and the final setup fell to
+21.6 ps (``build/flow_expA``). Reading the SDC again after the balance at
global route moved that stage's reference too and gave +17.7 ps
(``build/flow_expB``). Both changed the whole repair after the tree, and
both lost more setup than the three buffers cost, so the tree-stage repair
stays as it is. No port budget was eased.

Not done
--------

The trunk estimate itself is not corrected: a per-layer calibration of the
global-route estimate against the extraction rules would let the balance
and the hold repair after global routing see the real east-end arrivals,
and could remove part of the 4,570 hold buffers that stage adds. It
changes the data-path estimates of every repair as well and was not tried
in this run.
