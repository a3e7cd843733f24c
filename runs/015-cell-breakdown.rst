Cells of the closing layout by cause
====================================

The requirements describe the block as about 50,000 cells as placed, and the
plan planned 60,000. The closing layout holds 83,837 logic cells
besides its ten SRAMs. This record counts them by the step of the flow that
made them, from the layout itself (``make cell-breakdown``, which runs
``scripts/cell_breakdown.py`` on the synthesized netlist and the final DEF).
A cell that keeps a name of the synthesized netlist counts as synthesized,
whatever it was resized to. Every other cell is named by the step that put
it in (``hold``, ``rebuffer``, ``clkbuf_``, ``se_tree_`` and so on). Fill,
decap, tap and row-end cells are left out. Area is the LEF area of each
cell's master. The closing layout is the one that the flow made from the
RTL of commit ``05ef093`` (``runs/016-closing-signoff.rst``).

Breakdown
---------

===============================================  ======  ==========  =============  ==============  ===========  ==============  =======
cause                                            cells   area (um2)  span >= 50 um  span >= 100 um  main region  checker region  between
===============================================  ======  ==========  =============  ==============  ===========  ==============  =======
SRAM macros                                      10      12,640.3    10             10              0            0               10
synthesized netlist (flops, gates, clock gates)  58,935  11,248.6    8,267          689             16,526       18,293          24,116
scan lockup latches and chain ends               15      1.6         4              0               2            3               10
scan_en tree                                     1,065   148.0       213            33              294          294             477
clock trunk and taps                             15      3.5         14             8               2            4               9
clock tree builder                               3,593   838.2       1,028          341             610          2,405           578
clock balance delay                              1,145   116.9       175            165             363          382             400
hold repair                                      6,676   559.1       131            9               609          1,056           5,011
setup repair (rebuffer, split)                   9,482   640.3       4,562          588             1,367        1,258           6,857
slew, capacitance and fanout repair              1,234   119.5       1,077          289             34           65              1,135
port buffers                                     409     32.8        29             2               8            0               401
repair gate clones and remaps                    1,148   123.2       251            16              534          267             347
tie cells for constant inputs                    119     5.2         0              0               37           37              45
other                                            1       0.2         0              0               0            0               1
cells in the layout                              83,847  26,477.4
logic cells, without the SRAMs                   83,837  13,837.1
===============================================  ======  ==========  =============  ==============  ===========  ==============  =======

The columns ``span>=50`` and ``span>=100`` count the cells that sit on a net
whose pins span at least 50 or 100 um (half perimeter). The last three
columns give where the cells are placed: the main copy's region (x from
21.1 to 72.6 um), the checker's region (x from 392.9 to 450.1 um), or the
300 um between them that holds the SRAM row, the port queues, the hold
line, the checker's input delay and the comparator.

What the flow adds
------------------

Synthesis gave 60,886 cells, of which 19,270 are registers and 10 are the
SRAMs. Repair removed or merged 1,941 of them. The scan swap adds no cell,
since each flop is replaced by its scan twin in place, but it raises the
flops' area from 0.29 to 0.36 um2 each. The flow then adds 24,902
cells:

* timing repair, 11,983 cells: buffers on setup-critical and long
  nets (9,482), slew and capacitance buffers (1,234), gate clones and remaps
  (1,148) and tie cells (119),
* hold repair, 6,676 cells,
* the clock, 4,753 cells: the trunk and taps (15), the tree builder's
  buffers (3,593) and the balance delay buffers (1,145),
* the port buffers on every input and output (409),
* scan, 1,080 cells: the ``scan_en`` tree (1,065) and the lockup latches and
  chain ends (15).

One more cell (``other``) carries a synthesized name with a suffix that
repair gave it.

Why the count is above the plan
-------------------------------

Registers dominate. The 19,270 registers against the plan's 18,300 each
cost a flop, often an inverter (the kit's scan flops give QN only, and
every register keeps its RTL polarity) and often a hold multiplexer (the
kit has no flop with an enable), which is why synthesis alone gave 60,886
cells where the plan had 55,950 (``runs/001-trial-synthesis.rst``). The
micro-TLBs are at their smallest, six entries a port, so the one area lever
that the requirements name is used up, and the function stays as
specified.

The layout then adds about 24,900 cells, against the plan's 4,000. Two
structural causes stand out:

* Long nets between the copies and the shared middle. 5,639 of the 10,716
  setup and slew buffers sit on nets of 50 um or more, and 7,992 of them
  are placed between the regions. These are the nets from the SRAM row
  and the hold line out to both copies, 300 um apart by the separation
  rule, and the fan-out of the four ways of read data. The flow routes
  them on M2 to M7 at minimum width, and repair buffers them for setup and
  slew. A layer assignment of those nets to M6 and M7 with a wide
  non-default rule would cut their resistance by half or more and could
  remove a large part of these buffers in a later area-recovery pass. It
  was not tried here.
* Hold buffers on the lockstep shell. 5,011 of the 6,676 hold buffers sit
  between the regions, on the short hops between the stages of the hold
  line and the checker's input delay, whose registers hang on different
  taps. The repair after global routing adds 4,055 of them on the
  global-route estimate, which overstates the east trunk by up to 40 ps
  (``runs/014-clock-balance-on-routed-wires.rst``), so a calibrated
  estimate could remove part of them.

The plan now gives the measured figures as the planned size, with this
reason, and the README's table shows the requirements' figure beside the
measured one. Nothing was padded or cut to reach a size.
