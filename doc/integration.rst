chalkline-MMU integration notes
===============================

chalkline-MMU is handed to the chip as one flat hard block,
``chalkline_mmu``, and the chip places four copies of it, one for each core.
Each copy sits between its core's load-store unit to the north and its L2
slice to the south. The translation ports face the load-store unit, the AXI4
read port faces the L2, and the register port, the TAP, the error pair and
the scan ports leave on the west edge. Inside its outline the block uses
all layers up to M9. Signals are routed on M7 and below, and M8 and M9 carry
the block's supply mesh, which the chip feeds from bumps straight above it.
The chip routes nothing over the block.

We wrote these notes for the chip team, who take the block from its views
alone. What happens at the ports is specified in the interface
specification, and the plan explains how the block works inside and derives
its sizes. The released block is release 1.2, and main builds 1.2 with the
repairs after it. Most of these notes were
written for release 1.1, and their layout and sign-off figures come from its
ECO layout and whole sign-off by ``make signoff`` from a clean checkout
(``runs/019-release-1.1-eco.rst``), unless a figure names another run. The
last section gives what changes for the chip with release 1.2 and the
repairs, with the figures of the repaired block's layout. Run names are those of the runs table.

Changes from release 1.0
------------------------

Release 1.1 is an ECO on the layout of release 1.0. The outline, the pins
and their order, the supply grid, the placement of every 1.0 cell and the
clock tree are unchanged, so a chip floorplan made for 1.0 takes 1.1 as it
is. What the chip sees changes in these places:

* In ``scan_shift`` and ``scan_capture`` the SRAMs are never enabled, and
  no SRAM output reaches a scan flop in capture. A pattern generator can
  treat the SRAMs as black boxes with unknown outputs, and every captured
  value is known. In 1.0 the SRAMs read and wrote at random while the
  chains shifted.
* The register port has a new sticky bit ``STATUS.COPY_CE`` and two new
  ``ERR_INJ`` bits (10 and 11) for the register file's protected copy, and
  ``CNT_CE`` and ``CNT_UE`` also count its errors. Every other register and
  every port behaves as in 1.0.
* The LEF abstract leaves a notch at each signal pin, so a chip router can
  reach the pins. Liberty abstracts of the ``mbist`` mode stand beside
  those of ``func``. The scan modes stay flat, and the table under Hand-off
  views gives the clock skew they allow between ``clk``, ``cfg_clk`` and
  ``tck``.
* The power by mode and the IR split below come from the 1.1 layout by
  committed scripts (``make power``).

Outline and pins
----------------

The block is a rectangle of 451.224 x 114.21 um with its origin at the
south-west corner. The east edge has no pins. Each pin is a shape 0.024 um
wide that reaches 0.4 um in from the edge, centred on a track of 0.048 um
pitch that starts 0.012 um from the origin. The north and south pins use M5
tracks and the west pins M4 tracks. Within a group the pins follow the order
given below, west to east on the north and south edges and south to north on
the west edge, and a bus starts with its most significant bit. The pin
order file gives the edge, layer and centre of each of the 523 pins.

=====  =====  ===================  ====================================================
edge   layer  span (um)            pins in order
=====  =====  ===================  ====================================================
north  M5     21.708 to 46.236     ``ireq_valid``, ``ireq_ready``, ``ireq_va``,
                                   ``ireq_asid``, ``ireq_vmid``
north  M5     47.532 to 72.060     ``dreq_*`` in the same order
north  M5     224.652 to 226.620   ``clk``, ``rst_n``
north  M5     343.020 to 366.780   ``iresp_valid``, ``iresp_ready``, ``iresp_pa``,
                                   ``iresp_attr``, ``iresp_fault``
north  M5     368.268 to 392.028   ``dresp_*`` in the same order
south  M5     342.780 to 366.972   ``axi_arvalid``, ``axi_arready``, ``axi_araddr``,
                                   ``axi_arid``, ``axi_arlen``, ``axi_arsize``,
                                   ``axi_arburst``, ``axi_arcache``, ``axi_arprot``
south  M5     368.412 to 391.932   ``axi_rvalid``, ``axi_rready``, ``axi_rdata``,
                                   ``axi_rid``, ``axi_rresp``, ``axi_rlast``
west   M4     2.988 to 28.572      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
west   M4     31.500 to 55.116     ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,
                                   ``err_pair``
west   M4     58.764 to 82.956     ``cfg_wdata``, ``cfg_rdata``
west   M4     85.740 to 111.084    ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
                                   ``cfg_write``, ``cfg_ack``, ``cfg_addr``
=====  =====  ===================  ====================================================

Orientation
~~~~~~~~~~~

A copy may be placed as it is (N) or mirrored east to west (FN). Both keep
the translation ports on the north edge and the AXI4 port on the south edge.
FN moves the west-edge ports to the east edge and reverses the order of the
groups along each edge, which suits the copies whose register port and TAP
should face east. The width is an odd number of half tracks, and a mirrored
pin therefore still lands on the same 0.048 um track grid.

==========  ============  ============  ==============================================
placement   north edge    west ports    use
==========  ============  ============  ==============================================
N           north         west          the normal case
FN          north         east          register port and TAP towards the east
FS          south         west          only where the load-store unit lies south
S           south         east          only where the load-store unit lies south
==========  ============  ============  ==============================================

A flip keeps each layer in its direction. The pins stay on tracks that
cross their edge, and the M8 and M9 straps keep their directions. A
north-south flip (FS or S) turns the translation ports towards the L2 and is
only of use in a floorplan where the load-store unit lies south of the
block. The height is not a whole number of M4 tracks, and under FS and S the
west pins lie 0.006 um off the grid that an unflipped copy uses, so the
origin must be offset to match. A rotation by 90 degrees is not allowed. It
would turn each layer across its preferred direction, which the kit's rules
forbid (M6, for example, has a limit on its width in y), and it would leave
the pins on tracks that run along the edge.

Supply grid and bumps
---------------------

The plan describes the grid from the M1 and M2 rails up to the M7 straps. M8
and M9 carry only this grid, as straps 1.6 um wide with a VDD and a VSS strap
2.6 um apart in each 10.8 um.

=====  ===========  ====  ======  ===========================  ========================
layer  direction    net   straps  centres (um from origin)     extent (um)
=====  ===========  ====  ======  ===========================  ========================
M8     east-west    VDD   10      y = 5.68 + 10.8 k            x from 1.5 to 449.8
M8     east-west    VSS   11      y = 3.08 + 10.8 k            x from 1.3 to 450.1
M9     north-south  VDD   41      x = 9.08 + 10.8 k            y from 1.071 to 113.139
M9     north-south  VSS   42      x = 6.48 + 10.8 k            y from 1.071 to 113.139
=====  ===========  ====  ======  ===========================  ========================

The M8 and M9 straps are the block's supply pins in the LEF abstract. They
stop about 1 um inside the outline, and the chip reaches the block only
through bumps on the M9 straps, not by abutment. The grid assumes flip-chip
bumps at 50 um pitch for each rail, with the VSS bumps 25 um east of the VDD
bumps, in one row along the middle of the block (y = 57.105 um). Measured
from the origin, VDD bumps sit at x = 25, 75 ... 425 um and VSS bumps at
x = 50, 100 ... 450 um, nine of each. Each bump is a 16 um pad that lands on
the M9 straps of its net below it. Sign-off fed the grid at these places as ideal
sources (42 points on VDD and 39 on VSS). The chip's bump map must give each
copy at least these bumps, seen from the copy's origin. A map that shifts
them, which is what an unchanged map does to an FN copy, was not analysed.

Power and static IR drop
------------------------

The power of the functional mode is sign-off's own figure, measured over the
storm window of the workload run (4,670 to 14,211 ns, in which each request
misses both micro-TLBs with four walks in flight) at TT and 0.7 V on the
extracted ECO layout. For ``mbist`` and ``scan_shift`` we simulate the
routed netlist ourselves with the kit's cell models and no cell delays, and
read each dump into a power analysis of the same layout at TT, with the
flow's extraction and the mode's constraints. The ``mbist`` figure covers
2,000 ``clk`` cycles of a March C- pass started through the TAP, from 100
cycles after the start. The ``scan_shift`` figure covers 256 shifts of
random patterns through all 20 chains at 100 MHz, after the chains have
filled. ``make eco-power`` regenerates both tables below from the ECO layout
and its sign-off report; these come from the layout and the sign-off of
``runs/019-release-1.1-eco.rst``. ``scan_capture`` was not analysed,
because no test patterns exist.

==========================================  ============  ===========  ==============
part (mW)                                   ``func``      ``mbist``    ``scan_shift``
==========================================  ============  ===========  ==============
SRAMs, Liberty's own figure                 22.9          22.9         4.0
clock tree                                  9.1           9.1          3.7
registers                                   7.9           7.4          4.2
other logic                                 1.5           2.8          3.2
total from Liberty                          41.4          42.3         15.1
SRAMs, the specification's figure           27.6          27.6         not added
total                                       69.0          69.9         15.1
==========================================  ============  ===========  ==============

Sign-off counts the SRAMs twice, once from their Liberty view and once from
the figures that the specification gives for this analysis (3.0 mW for each
256x128 macro and 1.8 mW for each 256x64 macro). The ``mbist`` column counts
them the same way to compare with the storm. Both totals, and the drop
below, are therefore high by the Liberty part. A memory test draws about as
much as the storm, and the drop budget below covers it. In scan shift the
SRAMs are never enabled, because ``test_mode`` gates them, but their
Liberty view charges every ``clk`` edge whatever the enables do, so the
SRAM row of that column is their clock and leakage energy and did not fall
from release 1.0's figure. Release 1.0 gave 68.8, 69.8 and 15.1 mW by the
same scripts.

The specification allows a static drop of 3% per rail at 1.25 times the
storm's power, from the bump to the cell. Sign-off checks the block's
part, from ideal sources at the bumps, against 2.4% at the storm's power.
Because a static drop scales with the current, that is the same 3%, and the
limit itself keeps nothing back for the chip. We share the 3% as measured.
The block takes what its grid drops at 1.25 times the storm, and the bumps,
the package and the chip's supply network get the rest.

====  ============================  =====================  ====================
rail  drop at the storm's power     at 1.25 times          left to the chip
====  ============================  =====================  ====================
VDD   1.33% (9.34 mV), TLB way 2    1.67% (11.7 mV)        1.33% (9.3 mV)
VSS   1.58% (11.09 mV), walk cache  1.98% (13.9 mV)        1.02% (7.1 mV)
====  ============================  =====================  ====================

The worst points lie on SRAMs (``u_tlb.g_way[2].g_bank[0]`` and
``u_wcache.g_way[1]``). At 1.25 times the storm a copy draws 123 mA on each
rail, about 14 mA through each of its nine bumps of that rail.

Clocks
------

The three clocks are asynchronous to each other in the functional and
MBIST modes. In both scan modes the tester drives them at 100 MHz and they
are timed together. The trees of ``cfg_clk`` and ``tck`` therefore start with
delay buffers that bring their mean arrival close to that of ``clk``.

===========  =========  =======  =========  ==================  =========  ==================
clock        pin        func     mean, SS   spread, SS          mean, FF   spread, FF
===========  =========  =======  =========  ==================  =========  ==================
``clk``      north      800 MHz  476.3 ps   456.6 to 497.5 ps   282.4 ps   266.4 to 305.6 ps
``cfg_clk``  west       100 MHz  498.3 ps   497.6 to 498.8 ps   295.2 ps   294.5 to 295.6 ps
``tck``      west       25 MHz   507.8 ps   506.9 to 513.5 ps   299.0 ps   297.9 to 305.6 ps
===========  =========  =======  =========  ==================  =========  ==================

These insertion delays are the arrivals of the rising edge at the clock pins
of the block's registers, counted from the edge at the driver of the clock
pin and taken midway between the early and late derates of the constraints
(5% on cells and nets). The port is driven by ``BUFx2_ASAP7_75t_L``, as
sign-off assumes. An ideal edge at the pin arrives 4 to 7 ps sooner at SS.
SRAM clock pins, clock gates, the lockup latches and the falling-edge
``tdo`` flop are left out. We measured them on the routed layout
of ``c4171a6`` with ``make pnr-clock-insertion``, with the flow's
extraction, in one timing session for each corner, at SS (0.63 V, 100 C)
and FF (0.77 V, 0 C).
The extraction of sign-off puts the means up to 7 ps later.

Port budgets
~~~~~~~~~~~~

A port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints name the register nearest
that mean as the reference pin of each input and output delay. For the
block to meet its budgets, the chip's registers that launch into the block
or capture from it must see the edge when that mean register does. The
chip's tree should therefore take each clock pin as a sink with the mean
insertion delay above, at SS and at FF.

===============================  ============  ==========================================
ports                            clock         chip's share, in and out
===============================  ============  ==========================================
``ireq_*``, ``iresp_*``,         ``clk``       560 ps
``dreq_*``, ``dresp_*``
``axi_*``                        ``clk``       625 ps
``err_pair``                     ``clk``       560 ps (out)
``scan_in``, ``scan_out``        ``clk``       560 ps
``cfg_*`` handshake and data     ``cfg_clk``   4 ns
``tms``, ``tdi``, ``tdo``        ``tck``       16 ns, ``tdo`` launched on the falling edge
all ports, scan modes            any           4 ns of the tester's 10 ns
===============================  ============  ==========================================

The share is the part of the cycle that the chip uses outside the block: its
clock-to-output and wire up to an input, or its wire and setup after an
output. The minimum delays are 0. An input must not change before the
reference edge, and the chip's capture of an output must hold against the
same edge. Sign-off drives each input with ``BUFx2_ASAP7_75t_L`` and loads
each output with 10 fF. The resets have no budget. They are bounded as
asynchronous inputs, as the plan's table of crossings gives.

Resets
------

Each clock domain has an active-low reset: ``rst_n`` for the ``clk``
domain (also the AXI4 ARESETn), ``cfg_rst_n`` for the register port's
request side and ``trst_n`` for the TAP. Each acts at once when asserted.
``rst_n`` and ``cfg_rst_n`` are released through two flops of their
clock, and ``trst_n`` acts with ``tck`` stopped.

At power-up the chip should assert all three, ``trst_n`` included (or tie
``trst_n`` to the chip's power-on reset), so that the TAP starts in
Test-Logic-Reset and no memory test can start by itself. They may then be
released in any order and at any time, because each release is synchronized
inside. The ``clk`` domain needs its clock to leave reset. It then reloads its
context registers and runs the invalidation sweep, and the translation ports
stay not ready until the sweep has ended (``SWEEP_ACTIVE`` in ``STATUS``).
In our simulation of the routed netlist they became ready 524 ``clk``
cycles after ``rst_n`` rose. ``trst_n`` may be held low for as long as the
TAP is not used.

Each reset alone leaves the other domains working. In short, ``rst_n`` loses
every held request and outstanding AXI read and returns the registers to
their reset values, ``cfg_rst_n`` loses only an acknowledge, and ``trst_n``
aborts a running memory test. The interface specification (Resets of one
domain) gives the full outcome. Because ``rst_n`` is also the ARESETn of the
AXI4 port, the L2 slice should be reset with it, or else accept that R beats
of reads issued before the reset are dropped as stray.

Modes and test pins
-------------------

The block has four modes, each with a constraint file. The test pins hold
these values, and the clocks run as shown.

================  ==============  ============  =====================  ======================  ===========================
mode              ``test_mode``   ``scan_en``   ``clk``, ``cfg_clk``   ``tck``, ``trst_n``     ``rst_n``, ``cfg_rst_n``
================  ==============  ============  =====================  ======================  ===========================
``func``          0               0             800 MHz, 100 MHz       25 MHz or stopped,      as the chip resets
                                                                       low while unused
``mbist``         0               0             800 MHz, 100 MHz       25 MHz, high            high
``scan_shift``    1               1             100 MHz, same edges    low, low                high
``scan_capture``  1               0             tester pulses          low, low                driven by the patterns
================  ==============  ============  =====================  ======================  ===========================

In the functional mode the chip holds ``test_mode``, ``scan_en`` and
``scan_in`` at 0, and may leave ``scan_out`` open, which toggles with the last
flop of each chain. ``test_mode`` bypasses the reset synchronizers, and in
the scan modes each reset pin reaches its flops directly and the patterns
control it. The TAP is not in the chains, and the shift simulation holds
``tck`` and ``trst_n`` low, which keeps it in Test-Logic-Reset.

Scan chains
-----------

The routed netlist has 20 chains with 19,183 flops, from ``scan_in[i]`` to
``scan_out[i]``. They shift on the rising edges of ``clk`` and ``cfg_clk``
together, and the longest chain makes a full load 960 shifts. A scan flop
drives the chain from its QN output. Each flop therefore holds the
complement of the one before it, and a chain of odd length returns its bits
inverted at ``scan_out``.

==========  ============  ======  ===============
chains      flops of      length  ``scan_out``
==========  ============  ======  ===============
0 to 2      ``u_main``    960     as shifted in
3 to 5      ``u_main``    959     inverted
6 to 11     ``u_check``   959     inverted
12 to 19    shared logic  959     inverted
==========  ============  ======  ===============

The chains of a copy hold its flops and the shared flops nearest to its
region, and no chain joins the two copies. Chains 13 and 14 start with
register-port flops on ``cfg_clk`` (5 and 30 of them) and continue on ``clk``
behind a lockup latch (``scan_lockup_13_0`` after stage 4 and
``scan_lockup_14_0`` after stage 29). A latch adds no stage. Outside the
chains are 87 sequential cells: 71 TAP flops on ``tck``, 4 TAP control flops
on ``clk`` with an asynchronous set or reset, 8 synchronizer flops and 4
reset synchronizer flops, each with an asynchronous reset.

The chain description lists the flops in shift order with their clock and
polarity. Its format is explained in the scan notes. The shift through all 20
chains of the routed netlist passes in the project's simulation, and
setup and hold in both scan modes pass at SS, TT and FF with the 4 ns port
budgets (run "make signoff c4171a6"). No ATPG patterns have been made, so
the fault coverage is not known.

Memory test through the TAP
---------------------------

MBIST runs March C- on all ten SRAMs at once at the speed of ``clk``. It is
started and read back through the TAP, whose instructions and data registers
the interface specification lists (Memory test and TAP). The block must be
in the ``mbist`` mode with ``rst_n`` high, because an assertion of ``rst_n``
aborts the test. The sequence is:

#. Reset the TAP, by a pulse on ``trst_n`` or by five ``tck`` cycles with
   ``tms`` high.
#. Load the instruction ``MBIST_CTRL`` and shift in start = 1. Its Update-DR
   starts one pass.
#. The translation ports drop ready and the block completes the held
   requests. The load-store unit must go on taking responses and the L2 must
   answer the reads in flight. The test then takes the SRAMs.
#. Wait in Run-Test/Idle while the pass runs. The plan counts its cycles.
#. Load ``MBIST_STATUS`` and shift out its 12 bits. Repeat until done is 1
   and running is 0.
#. Read the fail bits. Each one belongs to one macro, as the table below
   gives.
#. Shift clear = 1 into ``MBIST_CTRL`` before the next run, or start again.
   After the test the block sweeps the SRAMs and the ports become ready.

The bench's run from the start instruction to the last edge of the status
readback takes 3,617 ``clk`` cycles against the specification's 30,000
(run "make signoff c4171a6"), and MBIST passed there in the gate simulation
of the routed netlist.

===============  =====  ===========================================  ==============
status bit       macro  instance                                     west edge (um)
===============  =====  ===========================================  ==============
2                0      ``u_tlb.g_way[0].g_bank[0].u_sram.u_macro``  129.176
3                1      ``u_tlb.g_way[0].g_bank[1].u_sram.u_macro``  163.872
4                2      ``u_tlb.g_way[1].g_bank[0].u_sram.u_macro``  181.688
5                3      ``u_tlb.g_way[1].g_bank[1].u_sram.u_macro``  216.432
6                4      ``u_tlb.g_way[2].g_bank[0].u_sram.u_macro``  234.248
7                5      ``u_tlb.g_way[2].g_bank[1].u_sram.u_macro``  268.992
8                6      ``u_tlb.g_way[3].g_bank[0].u_sram.u_macro``  286.808
9                7      ``u_tlb.g_way[3].g_bank[1].u_sram.u_macro``  321.504
10               8      ``u_wcache.g_way[0].u_sram.u_macro``         76.616
11               9      ``u_wcache.g_way[1].u_sram.u_macro``         111.360
===============  =====  ===========================================  ==============

All four copies answer with the same IDCODE, and ``tdo`` is driven low
outside Shift-IR and Shift-DR instead of floating. The chip can therefore
chain the four TAPs (each ``tdo`` to the next ``tdi``, with ``tck`` and
``tms`` shared) or select one by a multiplexer, but it cannot join their
``tdo`` outputs.

Error pair
----------

``err_pair[1:0]`` carries the lockstep verdict. While the two copies agree it
alternates between 01 and 10 at each ``clk`` edge, idle cycles included. A
safety monitor outside the block, clocked by the same ``clk``, should report a
fault when at a rising edge

* the pair is 00 or 11, or
* the pair shows the same code as at the edge before, which also catches a
  stopped clock or a stuck output.

The pair is 00 while the ``clk`` domain is in reset. It shows 10 when the
internal reset ends, two edges after ``rst_n`` rises, and alternates from
then on. The monitor starts checking at the first 10 and reports a fault if
that does not come within a few edges.

After an error the block recovers by itself. It flushes both copies, waits
for the outstanding AXI reads, reloads both copies and replays the held
requests, and the pair alternates again when recovery ends. How long that
takes depends on the L2 latency, and a monitor that times recovery must allow
for the slowest read. Each recovery sets ``LOCKSTEP_ERR`` or ``INTERNAL_ERR``
in ``STATUS`` and advances ``CNT_RECOVERY``, which software reads through the
register port to tell a single upset from a repeated fault. Writing bit 0 of
``ERR_INJ`` injects one mismatch, which drives the pair out of its code and
runs one recovery. The path to the monitor can be tested that way in the
field.

Hand-off views
--------------

``make eco-handoff`` builds the views from the ECO layout into
``build/eco/handoff/`` and reads each one back with the tool that consumes
it. The LEF and Liberty abstracts, which the chip reads first, are also
committed in ``views/1.1/``, and sign-off compares the committed files with
the ones just built. Release 1.0's abstracts stay in ``views/``, and
``make handoff`` still builds 1.0's views from 1.0's layout.

==================================  ====================================================
file                                content and use
==================================  ====================================================
``chalkline_mmu.lef``               Outline, signal pins with their layers, M1 to M7
                                    blocked over the outline except for a notch at each
                                    signal pin, and the M8 and M9 straps as the VDD and
                                    VSS pins. For the chip's floorplan, routing and bump
                                    map.
``chalkline_mmu_slow.lib``,         Timing abstracts of the ``func`` mode at SS
``chalkline_mmu_fast.lib``          (0.63 V, 100 C) and FF (0.77 V, 0 C): port arcs and
                                    checks, pin loads and clock tree paths.
``chalkline_mmu_mbist_slow.lib``,   The same for the ``mbist`` mode.
``chalkline_mmu_mbist_fast.lib``
``chalkline_mmu.v``                 Netlist of the routed layout with scan and MBIST,
                                    without fill, tap and decap cells. For the chip's
                                    netlist, gate-level simulation and test patterns.
``chalkline_mmu.slow.spef``,        Parasitics of the routed layout. The kit has one
``chalkline_mmu.fast.spef``         extraction model, so both files hold the same
                                    extraction, which the flow's final timing reads at
                                    both corners. For flat timing with the netlist.
``chalkline_mmu.func.sdc`` and      Stand-alone constraints of each mode, with the port
the same for ``mbist``,             delays as numbers. Their header names the commit and
``scan_shift``, ``scan_capture``    the layout. For timing the block with its netlist and
                                    SPEF, and for the scan modes at chip level.
``chalkline_mmu.gds``               Layout with the kit's cells merged. The kit ships no
                                    layout of its SRAMs, so their cells are empty. For the
                                    chip's GDS merge.
``scan_chains.txt``                 The chain description. For pattern generation and
                                    the tester.
``pin_order.csv``                   Edge, layer and centre of each pin.
``checksums.md5``                   MD5 sums of the files above.
==================================  ====================================================

The LEF abstract blocks M1 to M7 over the whole outline, except for a
notch around each signal pin on the pin's own layer, which is M5 on the
north and south edges and M4 on the west edge. Each notch is the pin grown
by 0.072 um on every side, so it is 0.168 um wide and reaches 0.472 um into
the block. The kit counts an obstruction at its drawn width, so a wire
beside it on M4 or M5 needs the wide-shape spacing of 0.072 um, not the
layer's 0.024 um. A wire end that faces the obstruction runs parallel to it
over its own width, so the same 0.072 um applies past the end of the pin,
which also covers the 0.048 um end-of-line keepout. With a cut of only
0.024 um our router finds no way into 2,080 of the 2,092 pins of four
instances. The chip's router enters each pin along its layer from outside
the outline, and with the block's origin on a multiple of 0.048 um the pins
sit on the chip's M4 and M5 tracks in both N and FN. ``make
abstract-route-check`` places four instances (N, FN, N, FN), routes every
signal pin to its own top-level pin and checks that the router left no
violation, that every pin has an access point, that every port is joined to
its pin by metal, and that no obstruction comes within that clearance of a
pin. The router treats an obstruction over a pin as part of the pin and
routes 1.0's abstract without a violation, so 1.0's abstract fails the
check only on the clearance at its pins.

The Liberty abstracts cover ``func`` and ``mbist``. Each is read back and
must time every compared port within 2 ps of flat timing. The two modes
have the same clocks, ports and crossings, so their arcs are equal. The
scan modes have no abstract. In those modes the three clocks are timed
together, and an abstract has no register-to-register paths, so it would
drop the block's crossings between them. They are timed flat with the
netlist, the SPEF and their constraints. The table gives, for each pair of
clock pins, how much earlier or later than ``clk`` the other pin's edge may
arrive before a register-to-register hold check between them fails, in
``scan_shift`` and ``scan_capture`` at SS and FF (``make handoff-skew``).
Every limit comes from a hold path at FF in ``scan_shift``, and the figures
keep the 10 ps hold uncertainty and the 5% derates. Setup between the
clocks leaves more than 4 ns.

============  ======================  ========================  ==================================================
pin           later than ``clk``      earlier than ``clk``      path that sets the limit
============  ======================  ========================  ==================================================
``cfg_clk``   41.7 ps                 58.0 ps                   ``read_value`` to ``rdata_hold``; ``cfg_clk``
                                                                reset synchronizer to ``u_sync_cfg_ready``
``tck``       52.9 ps                 40.9 ps                   ``mbist_wait`` to the TAP's status synchronizer;
                                                                the TAP's clear toggle to its synchronizer
============  ======================  ========================  ==================================================

There is no path between ``cfg_clk`` and ``tck``. The chip should therefore
hold the three clock pins within 40 ps of each other in the scan modes.

The SDC files name the register nearest the mean clock arrival as their
reference pin, and they only apply with the netlist. The Liberty abstracts
carry a minimum and a maximum clock tree path for each clock pin. For
``clk`` the minimum is that of the SRAM clock pins, which are tapped early
on purpose. The chip's tree should balance to the means under Clocks and
not to either table.

Estimates
---------

Three inputs to the figures above are estimates, and the figures that rest
on them are estimates too.

* The SRAMs have a typical-only timing view. The constraints give their
  delays a 10% derate in place of the 5% of the cells, at all corners. The
  slack of a path through an SRAM, and a timing view that holds such a
  path, is an estimate.
* The SRAM power is the specification's figure for this analysis, counted on
  top of the Liberty figure. The power and both drop figures are estimates,
  and high ones.
* The activity of the logic comes from simulations without cell delays (the
  workload run on the RTL for ``func`` and our runs of the routed netlist
  for ``mbist`` and ``scan_shift``), which leave out glitch power.

The clock insertion delays and the pins, outline and grid are read from the
layout and rest on none of these.

Release 1.2 and the repairs after it
------------------------------------

Release 1.2 is 1.1's function, outline and pins on a new layout with fewer
cells and less power. The block that main builds now is 1.2 with six
repairs at the ports and two from the review of them (``doc/design_review.rst``,
``runs/025-repairs-after-1.2.rst``), on a new layout
(``runs/026-clock-leaves-and-hold-cells.rst``). The figures of this section
come from that layout, which ``make signoff`` builds on main and signed off
at ``6b472e9``, and from the project's scripts on it.

* The abstract's pins equal 1.1's, shape for shape (``make
  abstract-pins-check``), so a floorplan made for 1.1 takes the block as it
  is.
* The SRAMs' clock pins hang on the register tree, so the Liberty
  abstracts' minimum clock tree path of ``clk`` is that of the registers.
* The register port's inputs end at ``cfg_clk`` registers. They are timed
  as ordinary inputs against the 4 ns budget, with a hold check, and the
  5.25 ns bound of 1.1 on them is gone.
* ``trst_n`` cancels a memory-test start that still waits for the drain,
  and done and running of ``MBIST_STATUS`` change two ``clk`` cycles after
  the last fail bit. The TAP sequence of the memory test is unchanged.

The clock insertion delays by ``make pnr-clock-insertion`` (the flow's
extraction, one corner a session):

===========  =========  ==================  =========  ==================
clock        mean, SS   spread, SS          mean, FF   spread, FF
===========  =========  ==================  =========  ==================
``clk``      394.1 ps   368.8 to 423.4 ps   238.5 ps   224.3 to 266.2 ps
``cfg_clk``  374.0 ps   372.3 to 378.4 ps   215.6 ps   214.0 to 219.2 ps
``tck``      400.4 ps   399.9 to 400.6 ps   238.0 ps   237.5 to 238.3 ps
===========  =========  ==================  =========  ==================

The chip's tree should balance each clock pin to these means, about 80 ps
earlier at SS than in 1.1, since the tree has no taps and few balance
delays.

The scan modes allow more skew between the clock pins than in 1.1 (``make
handoff-skew``):

============  ======================  ========================  ==================================================
pin           later than ``clk``      earlier than ``clk``      path that sets the limit
============  ======================  ========================  ==================================================
``cfg_clk``   61.2 ps                 85.0 ps                   ``read_value`` to ``rdata_hold``; the
                                                                register port's ``port_wdata`` to ``op_wdata``
``tck``       57.8 ps                 64.6 ps                   MBIST's active bit to the TAP's status
                                                                synchronizer; the TAP's clear toggle to its
                                                                synchronizer
============  ======================  ========================  ==================================================

A chip that holds the three pins within 40 ps of each other, as these notes
ask for 1.1, therefore holds this block as well.

Power by mode and the IR split, by ``make power`` on this layout with the
report of its sign-off run of ``6b472e9``, in the same way as for 1.1 above
(SRAM power counted twice, so the figures are estimates and high ones):

=================================  ========  =========  ==============
part (mW)                          ``func``  ``mbist``  ``scan_shift``
=================================  ========  =========  ==============
SRAMs, Liberty's own figure        22.9      22.9       4.0
clock tree                         5.6       5.6        2.2
registers                          7.2       6.7        4.6
other logic                        1.5       3.2        3.2
total from Liberty                 37.2      38.5       13.9
SRAMs, the specification's figure  27.6      27.6       not added
total                              64.8      66.1       13.9
=================================  ========  =========  ==============

====  =========================  ===============  ================  =======================================
rail  drop at the storm's power  at 1.25 times    left to the chip  worst point
====  =========================  ===============  ================  =======================================
VDD   1.34% (9.38 mV)            1.68% (11.7 mV)  1.32% (9.3 mV)    u_tlb.g_way[2].g_bank[0].u_sram.u_macro
VSS   1.57% (10.98 mV)           1.96% (13.7 mV)  1.04% (7.3 mV)    u_tlb.g_way[0].g_bank[1].u_sram.u_macro
====  =========================  ===============  ================  =======================================

The storm draws 0.3 mW more than in release 1.2 and 4.2 mW less than in
1.1, and the drop is 1.2's within 0.01% of VDD and VSS.

