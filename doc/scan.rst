Scan
====

chalkline-MMU has full scan with 20 chains. Every flop without an
asynchronous reset is swapped for its scan twin after the floorplan, with SI
tied back to its own QN so that it holds its value in shift. Once global
placement has put the flops where they belong, ``flow/scan_stitch.tcl``
threads them into chains by location and writes the chain description
``scan_chains.txt`` next to the placed layout. Detailed placement then
legalizes the few cells the script adds.

Scan enable
-----------

``scan_en`` drives about 19,400 pins, the SE pin of every scan flop and the
test enable of every clock gate. Repair cannot build a tree for it, because
the functional mode holds it at 0 and the timer then sees no slew on it.
Left to repair, it became chains of more than 30 buffers with 0.35 ns of
slew at their ends. ``flow/scan_enable_tree.tcl`` therefore builds the tree
right after stitching and marks it dont-touch.

==============  ==========================================  ==============
level           cluster                                     cell
==============  ==========================================  ==============
leaf            up to 32 pins within 20 um, one copy        ``BUFx4f``
branch          up to 12 leaves within 50 um, one copy      ``BUFx12f``
top branch      up to 12 branches within 60 um              ``BUFx12f``
spine           every 80 um, under and over the SRAM row    ``BUFx12f``
==============  ==========================================  ==============

The lower spine starts at the ``scan_en`` pin in the south-west corner and
runs east in the strip under the SRAM row. A riser in the west strip feeds
the upper spine over the row, and each top branch hangs on the nearest
spine buffer. No SE pin is more than 12 cells from the port, which the
floorplan check enforces.

Chains
------

The chains follow the copy regions. Each translation copy takes just enough
chains for its own flops, and the spare places in those chains are filled
with the shared flops nearest the copy's region. The rest of the chains hold
the shared logic. A chain therefore never holds flops of both ``u_main`` and
``u_check``, and the separation that the dependent-failure analysis relies on
survives test mode.

Within a group the flops are ordered along a serpentine of columns, west to
east, running up one column and down the next. The column width is
sqrt(3A/n) for n flops over an area A, which roughly balances the wire along
a column against the wire between columns. The
serpentine is then cut into consecutive chains. If the group holds N flops
in all, the first N mod 20 chains get one flop more than the others, so all
lengths are within one flop.

========================  ==========  ==========  ======
group                     chains      lengths     flops
========================  ==========  ==========  ======
``u_main`` and top-up     0 to 5      960, 959    5,757
``u_check`` and top-up    6 to 11     959         5,754
shared                    12 to 19    960, 959    7,677
========================  ==========  ==========  ======

These figures come from ``make scan-check`` on the ECO layout of release
1.1: 19,188 flops in all, and the chains hold 959 and 960 flops. The split
into 6, 6 and 8 chains follows the plan's sizes. Release 1.0 had 19,183
flops, with all shared chains at 959. The ECO's five new flops of the
register file are shared logic and joined chains 12 to 16, each at the end
that runs on ``clk``: the heads of chains 12, 13 and 16 and the tails of
chains 14 and 15, whose heads are ``cfg_clk`` flops. No lockup latch was
added, and the chain description of the ECO layout lists them in place.
Release 1.2's layout, stitched by the flow again, has the same 19,188 flops
in chains of 959 and 960 (``make scan-check`` in ``runs/022-signoff-1.2.rst``),
and its new clock gates take ``scan_en`` as their test enable, so every
flop behind them shifts (``make scan-sim``).

Clocks and lockup latches
-------------------------

In both scan modes ``clk`` and ``cfg_clk`` come from the tester at 100 MHz and
rise together. Inside a chain the flops are grouped by clock, so a chain
changes clock at most once in practice, and a lockup latch is placed at every
change. The latch is ``DLLx1_ASAP7_75t_R``, transparent while the launching
clock is low and clocked by it, so the bit launched at a rising edge reaches
the next domain half a cycle later and the capture at the same edge still
sees the old bit. A latch adds no shift stage. Falling-edge flops would be
placed ahead of the rising-edge flops of the same clock, which needs no latch.
The placed netlist has two latches, in chains 13 and 14, where the register
file's ``cfg_clk`` flops meet ``clk`` flops. Sign-off must allow these
latches (instances ``scan_lockup_*``).

Synchronizer flops of ``sync_cell`` (``stage1`` and ``stage2`` under a
``u_sync*`` instance) that have become scan flops are kept together, first
stage ahead of second, so the first stage feeds nothing but its own second
stage. No chain ends on a first stage.

Flops left out
--------------

======================================================  =====  =====================================
flops                                                   count  reason
======================================================  =====  =====================================
TAP on ``tck`` (state, IR, data and status registers)   71     the TAP is not in the chains, and
                                                               most of it is cleared by ``trst_n``
TAP control on ``clk`` cleared by ``trst_n``            4      asynchronous clear, no scan twin
synchronizers with an asynchronous reset                8      asynchronous reset, no scan twin
``reset_sync`` of ``clk`` and ``cfg_clk``               4      asynchronous reset, no scan twin
======================================================  =====  =====================================

The description lists each of them by name with its reason.

Polarity
--------

The ASAP7 scan flops ``SDFHx*`` have only a QN output, and the chain runs
from QN to the next SI. Each flop therefore holds the complement of what the
flop before it holds. The description marks every flop with ``+`` when it
holds the bit that entered at ``scan_in`` and ``-`` when it holds the
complement. ``scan_out`` shows the bit that entered ``length`` shifts
earlier, inverted when the length is odd. For example, a pattern 1, 0, 0 fed
into a chain of 959 flops leaves stage 0 holding 0 (``+``), stage 1 holding
1 (``-``, the complement of 0) and stage 2 holding 1 (``+``, the first 1
shifted twice and inverted twice), and the first 1 appears at ``scan_out``
as 0 after 959 shifts.

Chain description
-----------------

The file has one section per chain, with its ports, its group, its length,
the output inversion, each change of clock with the latch, and the flops in
shift order. Below is part of chain 13 from the placed netlist.

::

    chain 13
      scan_in    scan_in[13]
      scan_out   scan_out[13]
      group      shared
      length     971
      inversion  1
      lockup     scan_lockup_13_0 after stage 22, cfg_clk to clk
      order
            0 + cfg_clk    u_reg_file.rdata_hold[15]$_DFFE_PP_
            1 - cfg_clk    u_reg_file.rdata_hold[18]$_DFFE_PP_
          ...
           22 + cfg_clk    u_reg_file.rdata_hold[19]$_DFFE_PP_
            L - cfg_clk    scan_lockup_13_0
           23 - clk        u_recovery.core_cmd_vpn[22]$_SDFFE_PP0P_
          ...
          970 + clk        u_reg_file.read_value[25]$_SDFFE_PP0P_
    end

A closing section lists the sequential cells that are not in any chain.

Memories in the scan modes
--------------------------

The SRAMs are not in the chains and are not tested by scan; MBIST tests
them. Since release 1.1 they also stay out of the way of scan. While
``test_mode`` is 1, every macro's chip enable and write enable are held
inactive after the port select, on the function side and the MBIST side,
because both come from scan flops that shift at random. The macros are
therefore never read or written in ``scan_shift`` or ``scan_capture``, and
their outputs are unknown to a pattern generator. No value from them reaches
a scan flop in capture: the main TLB's read registers load zeros, the
walk-cache read data is forced to zero by its read-valid select, and each
wrapper's MBIST compare is off. A pattern generator can therefore treat the
SRAMs as black boxes whose outputs are unknown, and every capture stays
known.

Release 1.0 did not gate them. A capture with the macros at X left 1,128
flops unknown after two pulses there (seed 1), spread from the main TLB's
read registers into the copies and the input delay line.

Checks
------

``make scan-sim`` generates a testbench from the description and the routed
netlist and runs it in the simulator with the kit's cell models, with
``test_mode`` and ``scan_en`` at 1. It shifts a pseudo-random pattern of the
longest length plus 64 bits through all 20 chains at once, checks every
``scan_out`` bit from the moment the chain is full, and then checks that every
flop holds the bit and polarity that the description gives it. The cell
models get a 10 ps delay on flop and latch outputs in a copy under
``build/scan``, because in a zero-delay run a flop behind a clock gate or a
tree buffer would otherwise take its neighbour's new value.
``make scan-sim-broken`` runs the same test on a copy of the netlist with
the SI nets of two flops of chain 0 swapped, and passes only if that run
fails.

``make scan-check`` traces every chain of a layout back from ``scan_out``
through buffers, inverters and latches and checks the scan targets of the
requirements: ``scan_in[i]`` to ``scan_out[i]``, lengths within one flop, no
chain across the copies, a latch at every change of clock, and no chain
ending on a synchronizer's first stage. It works on the placed layout as well
as the routed one.

``make scan-xprop`` loads all 20 chains with a pseudo-random pattern, fills
every SRAM word and output with X, gives two capture pulses on ``clk`` and
``cfg_clk`` with ``test_mode`` at 1 and ``scan_en`` at 0, and shifts out.
It fails on any X at a ``scan_out``, and counts the unknown flops per chain.
The resets are held inactive and the other inputs at 0, as a tester would
hold them, so the SRAMs are the only source of X. The project's SRAM models
also take a check, compiled in only where ``SRAM_TEST_MODE`` names the
test-mode signal, that raises an error on any chip or write enable at a
clock edge while ``test_mode`` is 1; ``make scan-sim`` runs it. Both failed
on release 1.0's routed netlist (1,128 unknown flops, and 30 enable errors)
and pass on the ECO's. After release 1.1 the bench compiles the check in
too, and ``+test=resets`` ends with a reset released while ``test_mode`` is
1 and ``scan_en`` 0, so that the invalidation sweep runs with the memories
held idle: a chip enable that does not take ``test_mode`` then fails the
run, on the RTL and on the netlists.
