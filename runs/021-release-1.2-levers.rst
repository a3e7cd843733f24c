Release 1.2: the levers, trial by trial
=======================================

Release 1.2 lays out release 1.1's function again with fewer cells and less
power (``doc/plan.rst``, "Release 1.2"). This record gives the trials of the
levers A1 to A5, each judged on the flow's own counts at global route and on
the routed layout, and the sign-off runs that judged the candidates. The
starting point is the measurement of ``runs/020-measure-1.1.rst``.

How the trials ran
------------------

Every trial ran the whole flow on the synthesis of the folded 1.1 RTL
(60,193 cells) with four threads, each in a folder of its own, with the
same floorplan, pins and grid as 1.1. Cells are counted from the layout by
the name of the step that made them (``scripts/cell_breakdown.py`` on the
final DEF, or the same rule on a global-route database), without fill, taps,
decap and the ten SRAMs. The baseline is the rebuild of release 1.0's flow
from its tag (``runs/020-measure-1.1.rst``), whose global route held 83,727
logic cells. Release 1.1 is that layout plus its ECO, 85,438 cells.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 14 16

   * - trial
     - change
     - cells at global route
     - cells routed
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
   * - 1.0 flow
     - release 1.0's flow, rebuilt from its tag
     - 83,727
     - 83,844
     - n/a
     - n/a
   * - 1
     - leaf slew 60 ps, placement RC of M4/M5, hold at global route only (5 ps), shell taps on the east trunk, test_mode tree, layer capacities
     - 80,949
     - stopped
     - n/a
     - n/a
   * - 2
     - 1 less the layer capacities, SRAMs on the register tree, leaf slew 50 ps, scan_en leaves of 48
     - 78,787
     - 79,130
     - +31.6 / +6.4
     - +43.4 / +5.8
   * - 3
     - 2 with one tree per trunk, gated branches in it, and no balance delays
     - 75,787
     - 75,983
     - +8.1 / +8.6
     - +15.3 / +7.5
   * - 4
     - 3 with placement RC in global placement and only its second repair pass kept
     - n/a
     - 77,978
     - +39.7 / +7.9
     - not run
   * - 5
     - 3 without setup repair before the tree
     - 78,252
     - stopped
     - n/a
     - n/a
   * - 6
     - 3 with a skew bound of 20 ps
     - same tree
     - stopped
     - n/a
     - n/a
   * - 7
     - 3 with setup repair aimed 20 ps beyond zero
     - 75,836
     - 76,008
     - +54.3 / +8.1
     - +63.4 / +7.0
   * - 8
     - 7 with nets of 100 um or more kept on M4 to M7
     - stopped
     - stopped
     - n/a
     - n/a
   * - 9
     - 7 with placement RC of M6/M7
     - 75,839
     - not run
     - n/a
     - n/a
   * - 10
     - 7 with placement RC in global placement
     - 76,421
     - 76,751
     - +65.3 / +6.2
     - not run
   * - 11
     - 7 with power recovery after the global-route repair
     - n/a
     - 76,086
     - +54.4 / +10.4
     - not run
   * - 13
     - 7 with leaf slew 60 ps and scan_en leaves of 64
     - n/a
     - 76,490
     - +38.0 / +8.6
     - not run
   * - 14
     - 7 and scan_en leaves of 64 on the 1.2 RTL (A4)
     - n/a
     - 77,364
     - +43.1 / +9.4
     - +55.3 / +8.9
   * - 15
     - 14 with the pins at their frozen places
     - n/a
     - 78,403
     - +54.7 / +7.2
     - not run
   * - 16
     - 15 with taps again, the gates on the taps' outputs
     - n/a
     - 99,037
     - -129.6 / -105.8
     - not run
   * - 17
     - 15 with the gated branches balanced to a sample of clk's registers
     - n/a
     - 78,084
     - +43.9 / +7.9
     - not run
   * - 18
     - 17 with the routed balance aimed 10 ps below
     - n/a
     - 78,084
     - +43.9 / +7.9
     - not run
   * - 19
     - 17 with the routed balance aimed 5 ps above
     - n/a
     - 78,115
     - +43.9 / +5.5
     - not run
   * - 20
     - 17 with 55 ps of hold uncertainty between the three clocks in the layout constraints
     - n/a
     - 77,744
     - +82.1 / +8.5
     - +78.8 / +8.9 (runs/022)

Sign-off's figures are ``--only slack,electrical`` on the trial's final DEF
(every item passed in each). The flow's figures are its last report on
extracted wires. Trials 1 to 13 run on 1.1's RTL, trials 14 to 20 on 1.2's
(A4). Trial 20 is the flow of the commit that ``make signoff`` rebuilt from
a clean checkout (``runs/022-signoff-1.2.rst``).

What each lever gained
----------------------

**A3, the clock tree.** The tree builder's leaves aimed at a slew of 37.5 ps
(its message LPN-0154), and the gated trees of release 1.1 spent 50 to 70
buffers on 98 registers. With the aim at 50 ps the same taps needed 2,271
buffers instead of 3,593. Taps still needed 1,026 balance delays, because
the gated branches hang on the tap's feed and are shallower than the taps'
own trees, and 2.31 mW of 1.1's 9.07 mW of clock power went into them.
Trial 3 lets the tree builder grow one tree under each trunk with the gated
branches in it: 22 delay buffers remain (on the test clocks, which follow a
sample of clk's registers), the tree has 2,504 buffers, and hold repair
needed 2,329 fewer buffers in the same placement. Its skew is higher (the
builder read 32 to 35 ps at SS with 29 ps more for routing), and sign-off's
setup fell to +15.3 ps, at the data port's input ``dreq_va[1]``, whose net
carries three hold buffers for the later port-queue registers and then the
issue register's SEC-DED encoder. Trial 7 aims setup repair 20 ps further,
for 25 more cells, and sign-off then read +63.4 ps. A bound of 20 ps on the
builder's skew gave the same tree (it answered that a bound of about 66 ps
leaves room), and a leaf slew of 60 ps took 589 more tree buffers out but
added 1,238 hold buffers (trial 13).

**A2, the lockstep shell's hops.** The shell's registers (hold stages,
compare, first stage of the checker's input delay) hang on the east trunk,
so that the only hop across the clock root is the main copy's result into
the first hold stage. Counted by hop, though, the hold buffers of 1.0 and
1.1 were mostly not there: 2,287 of 1.0's hold buffers at global route lay
on the main TLB's read data, between the SRAMs' read pins and the read
registers. The SRAMs were clocked from the taps' feeds, a tree depth before
the registers, and once the balance had delayed the taps by 50 to 70 ps at
global route, their read data reached the read registers too soon. On the
register tree (trial 2) 94 buffers remain at the SRAMs' inputs and none on
the read data. Hold repair now waits for global-route wires, with a margin
of 5 ps, and the routed layout adds about 150 more on extracted wires.

**A1, long nets.** Placement's estimates now price signal wires as M4 and
M5 (about 20 ohm/um) rather than the platform's 32 ohm/um, and the repair
after global routing prices each net by the layers that the router gave
it. Setup and slew buffers fell from 10,716 (1.0) to 9,761 (trial 7). The
cut of the SRAM row was not made stricter: raising the global router's
capacity on M4 to M7 cut M2's resource by a third and raised the overflow
(trial 1), so the stock capacities stay; keeping the nets of 100 um or more
on M4 to M7 made the placement's setup repair insert 3,948 buffers where it
had inserted 1,429 (trial 8); and pricing placement's wires as M6 and M7
moved 862 setup buffers into slew, hold and remapped gates for the same
count (trial 9). Estimates in global placement itself (trials 4 and 10)
added more slew and hold buffers than they saved.

**A4, clock gates.** 33 gates on banks that idle on most cycles of the
workload (``/rtl``, 1,170 flops off the free clock). Synthesis gave 60,335
cells against 60,193, since most gated banks keep a reset gate at each
flop, and the layout 77,364 against 76,008, because the gates' enables end
one gate stage before the clock and repair sized and remapped about 1,600
cells more. Its gain is power. Sign-off's power check on the workload
(``--only power``, storm window 4,670 to 14,211 ns) read:

=====================  ========  ========  ========
group (mW)             1.1       trial 7   trial 14
=====================  ========  ========  ========
clock tree             9.07      6.41      5.32
registers              7.87      7.89      6.76
other logic            1.53      1.34      1.34
SRAMs                  50.48     50.48     50.48
total                  68.95     66.12     63.90
=====================  ========  ========  ========

Without the gates the block misses the 65.5 mW goal, and with them its
standard cells draw 13.4 mW against the goal's 15 mW, so A4 goes in for
1,356 cells. The SRAM figure is the Liberty view's power plus the
requirements' figures, an estimate (the same in every column).

**The clock's spread.** ``scripts/check_clock.tcl`` holds clk's registers
to the plan's 60 ps of spread at SS. One tree per trunk failed it: 85.5 ps
in trial 7 and 85.8 ps in trial 15, where the taps of trial 2 gave 52.6 ps.
The builder had left the west copy's gated branches up to 45 ps before the
ungated registers and the register file's gated branches 25 ps after. With
the clock gates as balance groups aimed at a sample of clk's registers
(trial 17: 71 delay buffers after the tree and 48 after global routing),
the spread fell to 68.3 ps. The last balance, on extracted wires, adds a
25 ps buffer only to a group more than 37 ps early and added none; aimed
5 ps above the sample (trial 19) it added 31 and took the spread to 61.4
ps, but the routed hold from +7.9 to +5.5 ps, so the aim stays where it
was, and the spread is listed as open. Hanging the gates on the taps'
outputs with taps of 1,200 registers (trial 16) chained the balance delays
into an insertion of 1.18 ns and was dropped.

**Clock pin skew for the chip.** 1.1's integration notes let the chip skew
the ``clk``, ``cfg_clk`` and ``tck`` pins by up to 40.9 ps in the scan modes
(R25). ``make handoff-skew`` on trial 17 gave 33.7 ps, at the reset and
status synchronizers between the clocks, since hold is now repaired to 5
ps. The layout constraints now give the paths between the three clocks 55
ps of hold uncertainty (sign-off's SDC keeps 10 ps), and trial 20 allows
82.5 ps. Its registers' spread is 64.4 ps, still over the plan's 60 ps.

**Pins.** The pin groups are placed from the copy regions' spans, which
follow the netlist's cell area, so the 1.2 netlist moved every pin by two
tracks (trial 14) and the hand-off's pin-order check failed. Since trial
15 every pin takes its place from ``flow/pin_order.csv``, and ``make
abstract-pins-check`` finds all 525 pins (627 shapes) of the 1.2 abstract
equal to those of 1.1's.

**A5, the SRAM row.** Not tried. The pin-edge strip still carries most of
the global route's overflow (``runs/020-measure-1.1.rst``), but the outline,
pins and the pairs facing their channels are fixed, and no orientation or
spacing in the same row was found that frees the strip under the macros.

Hold by hop
-----------

``scripts/hold_hops.py`` counts the register-to-register hold ends of a
sign-off run by the units at their two ends. Release 1.1 is its layout
rebuilt from the tag (``signoff run signoff/chalkline_mmu_eco.toml --only
slack`` in that checkout), trial 14 the sign-off slack run above. At FF in
``func`` the lockstep shell's hops read:

=========================================  ==========  ==========  ==========  ==========
hop                                        1.1 ends    1.1 worst   1.2 ends    1.2 worst
                                                       (ps)        (trial 14)  (ps)
=========================================  ==========  ==========  ==========  ==========
main copy's results into hold stage 1      376         +25.1       339         +27.0
hold stage 1 to hold stage 2               393         +19.0       393         +20.4
hold stage 2 to the release stage          391         +36.6       391         +22.5
input delay stage 1 to stage 2             812         +22.7       813         +15.4
input delay stage 2 into the checker       368         +17.8       368         +15.3
=========================================  ==========  ==========  ==========  ==========

The first row sums the main copy's registers that feed stage 1
(``events``, ``resp_*``, ``tlb_wr_*``, ``wc_wr_*`` and the rest). No shell hop comes near zero in either layout, and none needed the
thousands of hold buffers that the earlier count by region suggested.
The worst hold of each layout is in ``scan_shift`` at FF (1.1 +12.6 ps,
trial 14 +8.9 ps), along the chains.

Where the cells stand
---------------------

Trial 7, cells by cause (``scripts/cell_breakdown.py`` on its final DEF),
beside release 1.1 (``runs/020-measure-1.1.rst``):

=====================================  =======  =======
cause                                  1.1      trial 7
=====================================  =======  =======
synthesized netlist                    58,795   58,545
scan_en tree                           1,065    743
clock tree builder, trunk and taps     3,608    2,507
clock balance delay                    1,145    22
hold repair                            6,927    2,803
setup repair (rebuffer, split)         9,744    8,263
slew, capacitance, fanout repair       1,377    1,498
port buffers                           409      390
gate clones and remaps                 1,148    1,023
tie cells, latches and other           1,220    214
logic cells                            85,438   76,008
=====================================  =======  =======
