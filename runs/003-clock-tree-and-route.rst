Clock tree and first routed layout
==================================

These runs took the placement of ``002-placement-timing.rst`` (same netlist,
82,631 cells) through the project's clock tree, repair at both corners,
global and detailed routing, fill and GDS. Slacks after routing come from
the flow's own extraction, read once for each corner. The SRAM timing rests
on the typical-only view, so every figure is an estimate.

Clock tree
----------

``flow/clock_tree.tcl`` builds the structure of the plan before the tree
builder runs. A root buffer under the clk pin (x 228.6 um) drives a west and
an east trunk buffer in the strip above the SRAM row, and each trunk buffer
drives the feed buffers of the taps of its half. The registers of each copy,
and the shared ones, are cut by x into taps of about 1,200 registers, so
every tap stays inside one region (5 taps in u_main, 6 shared, 5 in
u_check). The tree builder then grows a tree under each tap only.

The first run cut taps of 2,000 registers. Their trees came out one or two
levels apart (latency 124 to 228 ps under the taps), and the registers of
clk lay 144 ps apart. Hold repair then needed 4,129 buffers. We added a
balance after the tree (``flow/cts_repair.tcl``). It times a sample of each
tap's registers and puts BUFx4 cells ahead of the early taps, in two rounds.
Aiming at the latest tap gave 460 ps of insertion and 5,848 hold buffers,
because one tree at the east end was 100 ps slower than the rest. With
taps of 1,200 registers and the aim capped at 40 ps above the median, the
taps ended within 27 ps of each other and hold repair took 2,662 buffers::

  Tap clk_tap_0 round 1: 356.3 ps, 1 buffers ahead
  Tap clk_tap_10 round 1: 382.7 ps, 0 buffers ahead
  Tap clk_tap_15 round 1: 367.1 ps, 1 buffers ahead

The SRAM clock pins are taken off clk before the tree and hung on their
tap's feed afterwards. They see the clock 130 to 225 ps before the
registers, so their 50 ps input hold is met by skew. The price is setup
into the SRAMs, for example 246 ps of skew on the write data from the hold
line, which still meets.

Two faults of the first routed layout showed only in the picture. The tree
builder keeps its buffers out of the copy regions, so the trees of u_main
and u_check stood in lines along the region edges. The clock hook now moves
each such buffer to the middle of its loads, leaves first, and puts it in
its copy's group before legalizing. This fix is not yet in the layout
below.

Routing
-------

Global routing of the first run stopped because no SRAM pin had an access
point. The pins are 24 nm squares on M4, and the floorplan had placed the
macros on the 0.27 um row grid, off the M4 tracks. The floorplan now puts
every macro origin on the 0.048 um track grid.

The second run routed with 53 markers left, all between the VDD and VSS
straps of M8 and M9::

  violation type: Metal Spacing
    srcs: net:VDD net:VSS
    bbox = (1.5120, 3.8800) - (455.0400, 4.6800) on Layer M8

Straps 1.6 um wide need 1.0 um to their neighbour, and the grid had 0.8.
With 1.0 um the third run routed without a marker.

Global routing leaves overflow on M2, M4 and M6 (3,893 tracks, 1.8% of the
die above 100%, tightest at the comparator's south-west corner), which the
detailed router clears.

Results
-------

=====================  ========  ==========  =========  ========  ==========  ==========
Run, stage             WNS (ps)  TNS (ps)    Hold (ps)  clk WNS   Overflow    DRC
=====================  ========  ==========  =========  ========  ==========  ==========
1, tree and repair     -205      -970        +14.7      +16       n/a         n/a
2, tree and repair     -288      -1,595      +7.9       n/a       n/a         n/a
2, routed              -225      -1,008      +7.7       +21       4,548       53 (supply)
3, tree and repair     -186      -632        +14.5      n/a       n/a         n/a
3, global route        -143      -783        +15.0      n/a       3,893       n/a
3, routed              -61       -105        +7.4       +23       n/a         0
=====================  ========  ==========  =========  ========  ==========  ==========

WNS and TNS are at the slow corner over all path groups, hold at the fast
corner, and the clk column is the worst register-to-register slack. Every
negative slack in runs 2 and 3 is on the reset ports' paths to the ready
and valid outputs (``rst_n`` to ``axi_arvalid`` at -61 ps in run 3). The
port budget gives ``rst_n`` an input delay at the mean clock arrival (about
370 ps here), while the one-period bound on it ignores clock latency at the
output, so the path loses the whole insertion delay. That is a matter of the
constraints, not of the layout.

Run 3 has 101,500 cells without fill and taps (15,260 um2), 54.4%
utilization with taps and SRAMs, 8,990 repair buffers, 9,684 repair
inverters and about 4,200 hold buffers. The layout, GDS and final DEF are in
``build/pd2/r3``.

Not checked: sign-off on this layout, clock pin slew at the typical corner
(the slowest trees at the east end of u_check reached 178 ps at the slow
corner before the buffer move), IR drop, and the scan chains after repair.
