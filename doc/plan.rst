==================
chalkline-MMU plan
==================

chalkline-MMU is the memory-management unit of one application core. It
translates instruction and data addresses on two ports, with a micro-TLB per
port, a 2,048-entry main TLB, a 512-entry walk cache and a walker that keeps
four page-table walks in flight over a 64-bit AXI4 read port. Two copies of
the translation logic run in lockstep. The checker copy sees every input two
cycles after the main copy, and every value that the main copy sends out of
the block waits in a hold line until the checker has produced the same value.
The arrays and their SEC-DED logic are shared by the two copies. The block is
one flat level, ``chalkline_mmu``, in ASAP7 at 800 MHz, with about 60,500
cells after synthesis, 84,000 after layout, and ten SRAM macros.

What is seen at the ports and registers is specified in the interface
specification, and the faults found in review, with their fixes, are in the
design review. This plan explains how the block works inside and derives its
sizes and margins.

Units
=====

====================  ======================  ============  =======================================================
unit                  module                  copies        contents
====================  ======================  ============  =======================================================
translation copy      ``mmu_core``            ``u_main``,   two micro-TLBs, main-TLB lookup and refill, walker,
                                              ``u_check``   invalidation sequencer, request buffers, shadow of the
                                                            context table and ``CTRL``
port queues           ``port_queue``          2, shared     12 requests a port as SEC-DED (80,72) codewords, the
                                                            released responses, the issue and output registers
lockstep shell        ``lockstep_*``          shared        checker input delay, hold line, two-rail compare,
                                                            release, error pair, recovery, pending command
main TLB array        ``tlb_array``           shared        eight SRAM wrappers, bank select, SEC-DED (128,120)
walk-cache array      ``wcache_array``        shared        two SRAM wrappers, SEC-DED (64,57)
AXI port              ``axi_read_port``       shared        four-place AR buffer indexed by ID, R input register
register file         ``reg_file``            shared        ``cfg_clk`` handshake, registers, counters, status,
                                                            error injection, protected context copy
TAP                   ``jtag_tap``            shared        IEEE 1149.1 controller, IDCODE, MBIST registers
MBIST                 ``mbist_ctrl``          shared        March C- on all ten SRAMs at once
wrappers              ``sram_256x128``,                     the only modules that name a kit cell or macro
                      ``sram_256x64``,
                      ``clock_gate``,
                      ``sync_cell``,
                      ``reset_sync``
====================  ======================  ============  =======================================================

Floorplan
=========

The block sits between the core's load-store unit (north) and the L2 slice
(south), so the outline is long and narrow. The ten SRAMs stand upright in
one row along the middle. Their pins are all on the west edge on M4, so they
are placed in five facing pairs, one macro of each pair mirrored, around a
pin channel that holds the pair's bank select, SEC-DED and MBIST compare
logic. From west to east the block holds:

#. a strip for the register file, TAP, MBIST sequencer and the error pair pins,
#. the main-copy region,
#. the walk-cache pair,
#. the four main-TLB way pairs, way 0 first,
#. the comparator with hold stages 2 and 3, release, recovery, the AR buffer
   and the checker input delay,
#. the checker-copy region at the east end.

The two copies are placed in exclusive regions, and buffers added on their
nets join their region. The SRAM row alone keeps them far more than the
required 10 um apart. The comparator sits next to the checker, so the
checker's values travel a few microns, and the main copy's values cross the
block between hold stages 1 and 2, which is a full cycle of wire.

The port queues have two halves that we place apart. The request entries and
the issue register sit next to the main copy under the request pins, so the
micro-TLB lookup path stays short. The response entries and output registers
sit by the comparator under the response pins, so released responses do not
cross the row twice. Only the issue bus to the checker delay and a few
pointer wires connect the halves.

==========================  ======  ======================
pins                        edge    position
==========================  ======  ======================
``ireq_*``, ``dreq_*``      north   over the main copy
``iresp_*``, ``dresp_*``    north   over the comparator
``clk``, ``rst_n``          north   middle
``axi_*``                   south   below the comparator
``cfg_*``, TAP, scan,       west
``err_pair``
==========================  ======  ======================

Over the SRAM row only M6 runs east and west, because the macros block M1 to
M4 and M5 and M7 are vertical. M2, M4 and M6 are free in the strips above and
below the row. No M6 power strap is placed over the row or its strips. The
busiest cut is counted in the sizes below, and it sets the height of the
outline.

Clocks and power
================

``clk`` enters in the middle of the north edge and runs east and west on a
trunk above the SRAM row, with register trees under it. The SRAM clock pins
hang on the register tree, tapped early enough that the 50 ps hold
requirement at the SRAM inputs is met by skew instead of buffer chains. This
also gives the read path the SRAM's own clock-to-output early. ``cfg_clk``
and ``tck`` enter on the west edge and drive only the register port's
request side and the TAP.

In the scan modes the tester drives all three clocks together, and the
crossings between them are timed as synchronous paths. The trees of
``cfg_clk`` and ``tck`` are small, so their registers would see the edge
about 350 ps before those of ``clk``, and every crossing into ``clk`` would
then miss hold by that much. A chain of delay buffers ahead of each of their
roots brings their mean arrival to ``clk``'s, and the layout keeps the hold
checks across the clocks so that repair pads what skew and variation leave.
The delay costs nothing in the functional mode, where the crossings are
bounded without clock latency.

At the slow corner the registers of one clock must see it within 60 ps of
each other, no register may see ``clk`` later than 600 ps after the
port, and the mean arrivals of ``cfg_clk`` and ``tck`` must lie within 40 ps
of ``clk``'s. The SRAMs, the lockup latches of the scan chains and the falling-edge
``tdo`` flop are clocked apart on purpose and are left out of the skew.

==============================  ==========  ==========  =============================================
crossing                        from        to          method
==============================  ==========  ==========  =============================================
``cfg_req``                     cfg_clk     clk         ``cfg_clk`` register, then a two-flop
                                                        synchronizer. Address and data are
                                                        registered only while no request is
                                                        held and kept while it is. The ``clk``
                                                        side loads them at any edge while the
                                                        request is held, two or more edges
                                                        after its first stage
acknowledge                     clk         cfg_clk     two-flop synchronizer, read data stable
                                                        while it is high
``clk`` reset                   clk         cfg_clk     two-flop synchronizer, holds ``cfg_ack`` low
MBIST start                     tck         clk         toggle, two-flop synchronizer, edge detect
MBIST status                    clk         tck         two-flop synchronizers, fail bits settle
                                                        before done and running change
``trst_n``                      tck         clk         two-flop synchronizer, aborts MBIST
``rst_n``, ``cfg_rst_n``        pin         own clock   ``reset_sync``, asynchronous assert
==============================  ==========  ==========  =============================================

The power grid keeps M1 and M2 as follow-pin rails, M5 straps over the whole
core reaching the SRAMs' M4 supply pins, M6 straps only outside the row, and
M7 straps over the whole core. The M8 and M9 mesh is fed from bumps at 50 um
pitch for each rail, modeled as pad-sized source areas, over the SRAM row as
well. Over the row, where M6 has no straps, every crossing of an M5 and an M8
strap of one net carries a stacked via, so that each SRAM is fed from the
mesh straight above it. Each stack has at most four rows of cuts, which keeps
its M6 pad at 0.29 um, under the 0.64 um that the rules allow M6 in y and
small enough to leave most M6 tracks over the row free.

Pipeline
========

Latency counts edges from the accepting edge, as the interface
specification defines it. A core output at edge E enters hold stage 1 at
E+1 and stage 2 at E+2, where it is compared with the checker's output
registered at the same edge. The compare result is registered with stage 3
at E+3, and the value is released at E+4. A released SRAM write is sampled
by the SRAM at E+4, a released response is loaded into the port's output
register at E+4 if it is next in order, and a released AR goes into its
buffer place at E+4.

====  ===============================================  ===============================================
edge  micro-TLB hit                                    main-TLB hit
====  ===============================================  ===============================================
0     request accepted, issue register loaded          same
1     micro-TLB result registered in the main copy     micro-TLB miss, main-TLB read issued
2     hold stage 1                                     SRAMs sample the set
3     hold stage 2, checker result registered          data and syndrome registered in the array
4     compare registered, hold stage 3                 corrected read data sampled in the copy
5     response loaded into the output register         way compare, result registered
6                                                      hold stage 1
7                                                      hold stage 2, checker result registered
8                                                      compare registered, hold stage 3
9                                                      response loaded into the output register
====  ===============================================  ===============================================

This gives 5 against the limit of 7, and 9 against 9. The SRAM
clock-to-output and the SEC-DED correction did not fit one cycle at the
first placement, so ``tlb_array`` registers each way's data and syndrome
right after the macros and corrects the data from that register. This stage
takes the one spare cycle of the main-TLB hit. The register holds the
syndrome instead of the check bits, so it is still 128 bits a way, and the
cycle that carries the read data across the block to the main copy holds
only the correction. The walk cache keeps its correction in the cycle after
the SRAM, because its pair sits next to the main-copy region and the first
placement found no failing path from it.

A refill that leaves the core at edge E is sampled by the SRAM at E+4, so
the core issues no main-TLB read at E+3. A read issued at R sees the refill
only if R is E+4 or later, and its miss is known at R+4. The core therefore
keeps each refill in its list of unwritten refills from E to E+6, and a miss
that matches the list waits for that refill instead of walking. The same
rule holds for the walk cache.

A miss walks from the deepest level found in the walk cache. Each level
issues its AR at the core output, releases it four edges later, and waits
for the R beat, which enters the shared R input register and reaches the
main copy on the next edge and the checker two edges after that. A walk
level therefore costs the L2 latency plus about six edges.

Memories
========

==========  ===========================  =========================  ==================  ==================
array       organization                 macros                     size (LEF)          word
==========  ===========================  =========================  ==================  ==================
main TLB    4 ways x 512 sets of pages   8 x ``fakeram_256x128``    16.72 x 84.00 um    120 data, 8 check
walk cache  2 ways x 256 sets of table   2 x ``fakeram_256x64``     16.72 x 42.00 um    57 data, 7 check
            descriptors
==========  ===========================  =========================  ==================  ==================

Way w of the main TLB uses macro 2w + b, where b is set bit 8 (VA[20]). The
core owns the TLB word layout, with bit 0 as the valid bit, so the all-zero
word is an invalid entry. A page needs 90 of the 120 bits (valid, VA[47:21],
ASID, VMID, PPN and attributes). A walk-cache entry carries the index of its
context entry instead of the ASID and VMID, so that it fits 57 bits.

The kit's macros have typical timing only, and their simulation model ORs a
write into the old word. The project keeps its own simulation model of both
macros with a plain overwrite, and sign-off uses it. The model drives X on
``rd_out`` in a cycle without a read, so the array wrappers mask the read
data outside the cycle after a read.

The SRAM contents are unknown after power-up, and the all-ones words that a
March C- pass leaves are valid codewords. An invalidation sweep of all 512
TLB sets and 256 walk-cache sets therefore runs after every reset of the
``clk`` domain, after every MBIST run, complete or aborted, and after a
start that ``trst_n`` cancels, with the translation ports not ready. The sweep writes one set a cycle and the
walk-cache sets alongside, so it takes about 520 cycles with the hold line.

Translation and commands
========================

A miss is compared with the four walk slots and with the unwritten refills
(VA[47:12], ASID, VMID). On a match it waits for that walk, otherwise it
takes a free slot. When all four slots are busy, misses wait in the request
buffer of the core, which has room for every request that the port queues
can hold. Each port's request buffer serves its waiting entries oldest
first. A port issues its tags in turn round the 12 entries, and the issue
register keeps the last tag between requests, so every pick (a main-TLB
read, a walk answer or a held fault) searches from the entry after that tag
and wraps round. A walk looks up the context table when it starts, reads the walk
cache, and issues one AXI read at a time with its slot number as the ID. A
fault ends the walk without a refill.

Every command, from ``INV_CMD``, a context write or the sweep, advances the
invalidation generation. A walk carries the generation from its start. When
the generation has changed, the walk still answers its waiting requests but
installs nothing, and a new miss never joins it. Only current and not
current matter, so a stale flag per walk slot, set by every command, is
enough. A context write also clears the whole walk cache, because walk-cache
entries name a context by its index.

Commands reach both copies from the pending command register of the shell.
A command stays there until its ``cmd_done`` has been released, so that
recovery can restart it, and the register-port write that started it is
acknowledged only then.

Lockstep and recovery
=====================

The checker's inputs are the main copy's inputs delayed by exactly two
flops. This covers the port-queue issue buses, the R input register, the
corrected TLB and walk-cache read data, the register write stream, the
commands and the release of the ``clk`` reset. Flush reaches both copies at
the same edge. The checker's SRAM read addresses drive nothing and are only
compared. A copy has no free-running state, so a copy flushed two cycles
before the other still matches it.

Every core output is compared bit by bit in a tree of two-rail checkers,
registered once. A two-rail tree follows the parity of its inputs, so both
rails are corrected at the output register by a parity predicted from hold
stage 2 and a toggle bit. That makes ``err_pair`` alternate every cycle while
the copies agree.

Check bits are computed from hold stage 2 in parallel with the compare and
carried through stage 3. The SRAM writes take them as their SEC-DED check
bits, and the response entries and the AR buffer keep them with the value.
A response or AR request is checked just before it leaves the block, and a
failed check starts recovery like a mismatch.

The control fields of each held item get one parity bit, also computed from
stage 2 and carried through stage 3. There are six items: the response of
each port (valid and tag), the TLB write (enable, set and ways), the
walk-cache write (enable, set and ways), the AR request (valid and ID) and
the status item (``cmd_done`` and the events). The parity is checked as
stage 3 releases, in front of the SRAM write enables, the port-queue load,
the AR buffer and the register file's event and ``cmd_done`` inputs. The
check covers the valid, so a write or response that appears or disappears
in stage 3 is found as well. An item that fails is not released, and the
error starts recovery, which replays its request or restarts its command.
The check adds a few XOR levels in front of the release, which stays at
E+4.

Recovery runs these steps:

#. The error is registered, ``err_pair`` leaves the code and the sticky
   status bit is set. From this edge nothing is released.
#. Both copies, the hold line and the delay line are flushed at one edge.
   Register operations are held.
#. The shell waits until the AR buffer is empty and every outstanding AXI
   read has returned. Those R beats are dropped.
#. The register file reloads both shadows from its SEC-DED protected copy of
   the context table and ``CTRL``.
#. A pending command is restarted.
#. ``err_pair`` alternates again and register operations resume. Each port
   queue then replays, in order and one a cycle, every entry that has not
   reached its output register, and both ports stay not ready until the
   replay has been issued.

An uncorrectable error in a stored request does not start recovery. Both
copies decode the same codeword, so they stay in step, and the request is
answered with fault 4'hD.

Resets and modes
================

The reset of each domain alone is specified in the interface specification.
Inside the block, ``rst_n`` and ``cfg_rst_n`` are asserted asynchronously at
their ``reset_sync`` and released through two flops. The synchronized reset
drives synchronous resets, because the ASAP7 scan flops have no reset pin, and
it gates every ready and acknowledge output at once. The TAP state, the
instruction register and the MBIST control register use asynchronously
cleared flops, because IEEE 1149.1 requires ``trst_n`` to act with ``tck``
stopped. These flops stay out of the scan chains.

The context words of the register file's protected copy and of both shadows
have no reset. After every reset of the ``clk`` domain, the register file
streams the reset values of the eight context entries and ``CTRL`` into its
copy and to both shadows, as a reload does. The stream takes nine cycles and
register accesses wait for it. No walk can start before the sweep ends, so
every word is written before a copy uses it.

==================  =======================================  ==============================================
mode                clocks                                   held by case analysis
==================  =======================================  ==============================================
``func``            clk 1.25 ns, cfg_clk 10 ns, tck 40 ns    ``test_mode`` 0, ``scan_en`` 0
``mbist``           as ``func``                              ``test_mode`` 0, ``scan_en`` 0, MBIST owns the
                                                             SRAM pins
``scan_shift``      clk, cfg_clk and tck 10 ns, together     ``test_mode`` 1, ``scan_en`` 1
``scan_capture``    as ``scan_shift``                        ``test_mode`` 1, ``scan_en`` 0
==================  =======================================  ==============================================

Every port budget of the requirements holds in ``func`` and ``mbist``. In
the scan modes every port has 4 ns of the 10 ns test clock.

Timing exceptions
=================

The constraints hold three kinds of exception: the case analysis of each
mode, given in the table above, the bounds on crossings and asynchronous
inputs, and the scan-input checks that are switched off where ``scan_en``
is held at 0. There are no multicycle paths and no other false paths.

Crossings and asynchronous inputs
---------------------------------

These bounds apply in ``func`` and ``mbist``. Each is a maximum delay that
ignores clock latency, and hold is not checked on the same paths because it
has no meaning between unrelated clocks. In the scan modes all three clocks
come from the tester at 10 ns and are timed together as one synchronous
group, so none of these bounds is used there.

==================================  ===========  =======  ===============================================
from                                to           bound    reason
==================================  ===========  =======  ===============================================
``cfg_clk``                         ``clk``      1.25 ns  write, address and data change only at an
                                                          edge where no request is held. The ``clk``
                                                          side may load them at any later edge while
                                                          the request is held, from the second edge
                                                          after the synchronizer's first stage takes
                                                          it, so they have settled a period before
                                                          every load
``clk``                             ``cfg_clk``  1.25 ns  acknowledge and read data, the same handshake
                                                          in the other direction
``tck``                             ``clk``      1.25 ns  MBIST start, a toggle into a synchronizer
``clk``                             ``tck``      1.25 ns  MBIST status. Each wire is within one period,
                                                          and done and running change two periods after
                                                          the last fail bit, so a capture that shows
                                                          done 1 also shows the final fail bits
``clk``, ``rst_n``                  ``cfg_ack``  5.25 ns  the ``clk`` reset holds ``cfg_ack`` low through
                                                          the reset synchronizer's asynchronous clear,
                                                          which ends at a port with a 4 ns budget
``rst_n``, ``trst_n``               any          1.25 ns  asserted asynchronously and released through
                                                          a synchronizer, so only the wire to those flops
                                                          is bounded, to keep assertion prompt
``cfg_rst_n``                       any          10 ns    the same, within one ``cfg_clk`` period
==================================  ===========  =======  ===============================================

The register port's inputs end at ``cfg_clk`` registers, so they are timed
as ordinary inputs against their 4 ns budget and need no bound here.

Scan inputs in the capturing modes
----------------------------------

In ``func``, ``mbist`` and ``scan_capture`` the timing checks from CLK to
SI are disabled on every scan cell (``SDF*``), so neither setup nor hold is
checked at an SI pin. We do this with one disable per mode rather than a
false path to each of the 19,000 SI pins, which made every timing session
of sign-off run for hours. It is safe because SI cannot affect the captured
value in these modes:

#. Case analysis holds ``scan_en`` at 0 in all three modes.
#. Every SE pin is driven from ``scan_en`` through buffers and an even
   number of inverters, so SE is 0 at every scan flop. The floorplan check
   traces each SE pin back to the port and fails on any pin that it cannot
   reach or that sees an odd number of inversions. It passes on final
   layout 3.
#. With SE at 0 the flop's scan multiplexer selects D, so SI has no path
   to the stored bit. No transition on SI, early or late, can change what
   is captured, so its setup and hold checks guard nothing.

The shift paths, including those through the lockup latches, are timed in
``scan_shift``, where case analysis holds ``scan_en`` at 1 and the checks
at SI stay on. Note that the layout flow reads the functional constraints
alone, so with this form it no longer sees hold on the shift paths. Final
layout 3 was repaired under the earlier form, a cut of setup only, which
left hold to SI timed. A new layout must repair hold in ``scan_shift`` as
well, or the shift paths are checked only at sign-off.

Test
====

Scan is full scan with 20 chains ordered by placement. A chain stays within
one copy's region or within the shared logic, and a lockup latch sits
wherever a chain changes clock. ``scan_en`` gets its own buffer tree.

MBIST is started and read back through the TAP, as the interface
specification describes. It runs March C- on all ten SRAMs at once at
800 MHz, with the compare logic in each SRAM wrapper.

The self-checking testbench ``tb_chalkline_mmu`` drives both translation
ports, models the L2 with random latency and checks every response against
the reference model in ``mmu_ref_pkg``. It checks ``err_pair`` on every
cycle of every test.

====================  =========================================================================
test                  what it does
====================  =========================================================================
``+test=workload``    sustained mixed traffic with a translation storm, the throughput figure
``+test=latency``     uncontended micro-TLB and main-TLB hits, main-TLB hit streams on one and on
                      both ports, register-port inputs arriving late within their budget
``+test=random``      random traffic with random gaps in every ready input
``+test=invalidate``  invalidations and context writes against walks in flight
``+test=errors``      every ``ERR_INJ`` case, mismatches during an invalidation and the sweep
``+test=resets``      each reset alone in mid-traffic, and an access in the first cycle after it,
                      ``cfg_rst_n`` against a running command and a held write, ``trst_n``
                      against a memory test and a waiting start
``+test=mbist``       MBIST through the TAP from a random start, a run aborted by ``trst_n``,
                      commands and a repeated start during a test, a fail at the last read
``+test=hazards``     same page on both ports, lookups at every offset around a held refill
====================  =========================================================================

The bench prints these figures for sign-off:

================================  =====================================================================
figure                            definition
================================  =====================================================================
``hit_translations_per_cycle``    responses per cycle on the slower port over a stream of micro-TLB
                                  hits, from the first response to the last
``utlb_hit_latency_cycles``       largest uncontended micro-TLB hit latency
``tlb_hit_latency_cycles``        largest uncontended main-TLB hit latency
``mbist_clk_cycles``              ``clk`` cycles from the first ``tck`` edge of the start instruction
                                  to the last edge of the status readback
``storm_start_ns``,               bounds of the storm in the workload test, where every request
``storm_end_ns``                  misses both micro-TLBs with four walks in flight
================================  =====================================================================

.. include:: protocol_models.rst

Sizes and margins
=================

Every figure in this section is an estimate made before synthesis. Figures
that rest on the typical-only SRAM model or on the activity assumed for
logic say so. Where a run has replaced an estimate, the measured figure is
given next to it, and all of them are collected under Measured results.

Flops and cells
---------------

=========================================  ==============  ===================
unit                                       flops           other cells
=========================================  ==============  ===================
``mmu_core``, each copy                    5,000           9,000
port queues, both                          3,770           4,000
checker input delay                        1,950           100
hold line and compare                      1,200           3,500
``tlb_array`` and ``wcache_array``         40              8,450
AXI port                                   270             700
register file                              860             1,800
recovery, MBIST, TAP, wrappers             230             1,100
total                                      18,300          37,650
=========================================  ==============  ===================

This estimate was made for 8 micro-TLB entries. A copy's 5,000 flops are the
two micro-TLBs (2 x 8 entries of 99 bits), the request buffers (2 x 12
requests of 76 bits), four walk slots of about 110 bits, the context shadow
(8 x 53 bits), the lookup pipeline and the 393 output bits. The port queues
hold 2 x 12 entries of 144 bits. The checker delay is two flops on each of
the 973 checker input bits, of which the four ways of TLB read data are 488.

With about 1,000 cells for the clock tree and gates and 3,000 hold buffers,
the placed count comes to about 60,000 cells, above the 50,000 of the
requirements. Trial synthesis found that each micro-TLB entry costs about
400 registers and 1,500 cells over both ports and both copies, and that no
value of ``UTLB_ENTRIES`` from 6 to 12 comes near 50,000 placed cells. We
therefore use 6 entries, the nearest, which takes about 800 flops and 3,000
cells off the 8-entry figures above. The outline is corrected from what is
measured, without cutting function.

The planned size is now the measured one: 60,886 cells after synthesis, of
which 19,270 are registers, and about 84,000 logic cells in the routed
layout besides the ten SRAMs. The requirements' figure of about 50,000 was
an estimate, and the micro-TLBs are already at their smallest size, so
nothing is left to trade against it without cutting function. The cell
breakdown of the closing layout (``runs/015-cell-breakdown.rst``) gives the
causes. Each register costs more than we assumed, because the ASAP7 scan
flops give only QN and the kit has no flop with an enable, so a register
often comes with an inverter and a hold multiplexer. The layout then adds
about 24,900 cells, mostly setup and slew buffers on the long nets between
the copies and the shared middle (10,700), hold buffers on the lockstep
shell (6,700) and the clock tree (4,750).

Area and outline
----------------

==============================================  ================
item                                            um2
==============================================  ================
18,300 scan flops at 0.3645 um2 (SDFHx1)        6,670
37,650 other cells at 0.09 um2                  3,390
clock tree, gates and hold buffers              370
SRAMs, 8 x 16.72 x 84 + 2 x 16.72 x 42          12,640
total placed                                    23,070
core at 53% utilization                         43,530
==============================================  ================

The track count below needs a core at least 108 um high, and the first
estimate took a core of 110 x 396 um from this table. Synthesis then gave
11,850 um2 of cells instead of the 10,430 um2 above, and the scan swap
brought them to 13,581 um2, so the first placement needed about 49,500 um2
of core. The first full pass therefore used a core of 455 x 113.4 um
(51,597 um2, 4.0 to 1), which the routed design filled to 51.7%. The outline
for 53%, which the layout now uses, is derived under RTL freeze below.

Held bits
---------

========================================  ========  ===============  =================
core output                               bits      in stage 3       check bits
========================================  ========  ===============  =================
responses, 2 x (valid, tag, pa, attr,     118       118              2 x 7
fault)
main-TLB read (en, set)                   10        no
main-TLB write (en, set, ways, data)      134       134              8
walk-cache read (en, set)                 9         no
walk-cache write (en, set, ways, data)    68        68               7
AR (valid, id, addr)                      43        43               7
``cmd_done``, ``busy``, events            11        10
control parity, one bit per item                                     6
total                                     393       373              42
========================================  ========  ===============  =================

The compare sees 393 pairs, so the two-rail tree has 786 inputs and nine
levels. Stages 1 and 2 hold 393 bits each. Read requests and ``busy`` are
only compared and stop at stage 2, so stage 3 holds 373 bits with 42 check
and parity bits, and the hold line has about 1,200 flops. The SEC-DED check
bits cover 327 released data bits (responses 2 x 54, TLB data 120,
walk-cache data 57, AR ID and address 42). The other 46 bits of stage 3 are control fields: valids and tags
(2 x 5), the TLB write enable, set and ways (14), the walk-cache write
enable, set and ways (11), the AR valid (1), and ``cmd_done`` with the nine
events (10). The six parity bits cover these 46 bits and the AR ID once
more, so every one of the 373 held bits is covered by a check. A single
upset in stage 3 is therefore found before it is released, and no item is
released under a wrong set, way or tag.

Tracks at the SRAM row
----------------------

Over the 84 um macros only M6 is free for east-west signals, at a pitch of
0.064 um, which gives 1,312 tracks. A core of height H leaves H - 86 um of
strips above and below, after a 1 um keep-out on each side. The strips offer
M2 (pitch 0.036 um, counted at half because it serves the cells), M4
(0.048 um) and M6 (0.064 um), or 50.3 tracks per um.

The busiest cuts lie between way pairs, where the TLB read data of the ways
west of the cut goes to the checker and that of the ways east of it to the
main copy, 488 bits either way.

======================================================  ========  =========
signals across a cut between way pairs                  east      west
======================================================  ========  =========
main-copy outputs into hold stage 2                     393
port-queue issue buses to the checker delay             170
register write stream to the checker delay              58
commands to the checker delay                           68
TLB read request to the ways                            10
TLB read data and its error flags, four ways            245       244
walk-cache read data to the checker delay               119
released TLB write                                                142
released walk-cache write                                         75
R input register to the main copy                                 69
port-queue pointers, recovery, reload, flush, reset     19        19
events, status, commands done, error pair, injection              27
MBIST bus and fail flags, scan                          19        10
total                                                   1,101     586
======================================================  ========  =========

==========  ===============  ===========
height      usable tracks    cut load
==========  ===============  ===========
105 um      2,269            74%
108 um      2,420            70%
110 um      2,521            67%
==========  ===============  ===========

The cut carries 1,687 signals. At the first estimate's 105 um it would be
above the 70% at which we make the outline taller, so we start at 110 um.

The global route of first placement 2 (113.4 um core) left 1,542 tracks of
overflow on 1,346 gcell edges. It sat in the 14.7 um strip below the SRAM
row and at the comparator's south-west corner, while M6 over the SRAMs was
loaded to about half. Final layout 3 leaves 2,644 tracks on 2,326 edges
after the repair at global route, and the detailed router clears them with
no marker.

Port-queue depth
----------------

A main-TLB hit stream holds each entry from its accept at edge 0 to the
handshake of its response. The response is loaded at edge 9 and taken at
edge 10 with ``iresp_ready`` high, which frees the entry at edge 10. Ready is
registered, so the freed entry can take a new request at edge 11. An entry
thus serves one request every 11 edges, and one lookup per cycle needs 11
entries. We use 12, which leaves one entry for short response stalls and
for contention between the ports at the main TLB.

Storm power and IR drop
-----------------------

In a storm every request misses both micro-TLBs, the main TLB is read every
cycle and four walks are in flight.

=======================================================================  ========
part                                                                     mW
=======================================================================  ========
SRAMs, 8 x 3.0 + 2 x 1.8                                                 27.6
clock, 70% of 18,300 flops clocked at 1.5 fJ each (pin, internal, tree)  15.4
logic, 55,900 cells at 0.15 toggles a cycle and 1.0 fJ a toggle           6.7
leakage                                                                  1.0
storm                                                                    50.7
1.25 times the storm                                                     63.3
=======================================================================  ========

The logic part and its activity are our estimate, and the SRAM part uses
the figures that the requirements give for this analysis. At 0.7 V the
current at 1.25 times the storm is 90 mA per rail. Over the SRAM row it is
3.9 uA/um2.

We estimate the drop at the middle of the row, between bumps. The M8 and M9
mesh is taken as 1 um straps at 10 um pitch per rail with the sheet
resistance of M7 (0.40 ohm/sq), which gives 4.0 ohm/sq. A uniformly loaded
sheet fed from bumps at pitch p drops about 0.15 x J x p\ :sup:`2` x Rs,
which is 5.8 mV for p = 50 um and J = 3.9 uA/um2.
An M7 strap of 0.288 um (1.39 ohm/um) between M8 straps 10 um apart adds
0.3 mV, and the via stacks about 1 mV. The total of about 7.1 mV is 1.0% of
0.7 V at 1.25 times the storm, against the limit of 3%. This simple model
leaves out the SRAMs' internal grid and local peaks on the M1 and M2 rails,
so we expect the analysis to report more.

Scan chains
-----------

Of the 18,300 flops, the 70 TAP flops are not scanned, which leaves 18,217
in 20 chains: 17 chains of 911 flops and 3 of 910. Each copy fills six
chains (5,466 flops, its own 5,000 topped up with 466 shared flops next to
its region), and the other eight chains hold the remaining 7,285 shared
flops. At 100 MHz a full shift takes 911 cycles, 9.1 us.

The routed netlist of final layout 3 has 19,183 flops in its chains, 959
or 960 to a chain, so a full shift takes 960 cycles (9.6 us).

MBIST cycles
------------

March C- makes 10 operations a word, so a pass over the 256 words that all
ten macros share takes 2,560 ``clk`` cycles, about 2,600 with the element
changes and the start synchronizer. Through the TAP at 25 MHz, one ``tck``
cycle is 32 ``clk`` cycles.

================================================  ==========  ===========
step                                              tck edges   clk cycles
================================================  ==========  ===========
IR scan of MBIST_CTRL                             10          320
DR scan with start = 1                            7           224
wait in Run-Test/Idle                             70          2,240
IR scan of MBIST_STATUS                           10          320
DR scan of the 12 status bits                     17          544
total                                             114         3,648
================================================  ==========  ===========

The status is captured about 82 ``tck`` cycles (2,620 ``clk`` cycles) after
the start pulse, just after the pass has ended. A bench that polls instead adds 17 ``tck`` cycles (544 ``clk``) for
each extra readback. Either way the figure stays far below the limit of
29,999.

Measured results
================

Each figure below names the run that measured it, by its name in the runs
table: the layout "reset removal ECO" and its whole sign-off
"make signoff c4171a6" (``runs/017-reset-removal-eco.rst``), which rebuilt
that layout byte for byte from a clean checkout. The bench figures come from
the testbench runs of that sign-off. The plan column gives our estimate, or
the limit where we made none. Timing rests on the typical-only SRAM view, and
power on the requirements' SRAM figures, so every slack, power and drop
figure is an estimate.

==================================  ==================  =========================  ======================
figure                              plan                measured                   run
==================================  ==================  =========================  ======================
cells after synthesis               55,950              60,886                     reset removal ECO
registers                           18,300              19,270                     reset removal ECO
routed cells, no fill or taps       60,000              83,844                     make signoff c4171a6
scan flops in chains                18,217              19,183                     reset removal ECO
core                                110 x 396 um        449.064 x 112.05 um        reset removal ECO
die                                 no estimate         451.224 x 114.21 um        reset removal ECO
utilization                         53%                 53.0%                      reset removal ECO
setup WNS, slow (estimate)          no estimate         +64.2 ps, TNS 0            make signoff c4171a6
hold WNS, any corner (estimate)     no estimate         +10.1 ps, TNS 0            make signoff c4171a6
``clk`` skew, slow                  under 60 ps         43.2 ps                    reset removal ECO
``clk`` latest register, slow       under 600 ps        531.5 ps                   reset removal ECO
SLVT share of logic cells           under 28%           1.6%                       reset removal ECO
global-route congestion             67% cut load        1,988 edges                reset removal ECO
router DRC markers                  no estimate         0                          reset removal ECO
micro-TLB hit latency               5                   5                          make signoff c4171a6
main-TLB hit latency                9                   9                          make signoff c4171a6
hit translations per cycle          1.0                 1.0                        make signoff c4171a6
MBIST ``clk`` cycles                3,648               3,617                      make signoff c4171a6
workload power (estimate)           50.7 mW storm       68.8 mW                    make signoff c4171a6
IR drop at the storm's power        0.8%                1.33% VDD, 1.58% VSS       make signoff c4171a6
==================================  ==================  =========================  ======================

The layout figures come from the flow's own reports and checks
(``make pnr-final-checks``), and the rest from the whole sign-off. The
synthesis count is the netlist's; sign-off counts 60,876, without the ten
SRAMs. Sign-off's power check reads the activity of the workload run over
its storm window, and its IR check holds the drop at that power to 2.4%,
which is the requirements' 3% at 1.25 times the power.

RTL freeze
==========

The RTL was frozen at commit ``1ad2c14`` (six micro-TLB entries a port by
default). Any later change of the RTL must name its reason in the commit
message: a failing test, a finding in a run or sign-off report, or a review
row. Such a change then needs a new synthesis, layout and equivalence run
before its figures replace those above.

One change has been made since. The SRAM models gained a stuck bit for the
memory test, and the ``mbist`` bench run then showed that a clear or a start
after a failed pass left the old fail bit set, because the wrappers clear
their own flags one edge later and the controller took them in again in
that cycle (``runs/011-bench-status-and-mbist-fail.rst``). Commit
``05ef093`` keeps the wrappers' flags out in that cycle. It changes a few
cells of ``mbist_ctrl`` and nothing else.

The outline for 53% is derived from the routed design. Final layout 3
fills 51.7% of its 455.004 x 113.4 um core (51,597 um2) with cells, taps
and SRAMs, which is 26,667 um2. At 53% that needs 50,315 um2 of core. At
4 to 1 the height would be 112.16 um, which we round to 415 rows of
0.270 um. The width follows from the area and is rounded up to whole sites
of 0.054 um. The flow places the core 1.08 um inside the die on each side.

======  =========================  =====================  ===========================
        width                      height                 area
======  =========================  =====================  ===========================
core    449.064 um (8,316 sites)   112.05 um (415 rows)   50,318 um2 (53.0%, 4.0 to 1)
die     451.224 um                 114.21 um              51,534 um2
======  =========================  =====================  ===========================

The core then spans (1.08, 1.08) to (450.144, 113.13) um, 5.9 um narrower
and 1.35 um lower than the outline of the first full pass. The flow now uses
this outline. Its first layout (``runs/008-scan-mode-closure.rst``) fills
53.3% of it and routes with no router DRC marker. The floorplan gives the
comparator 50.8 um between the SRAM row and the checker's region.

Release 1.1
===========

Release 1.1 is a functional ECO on the signed-off layout of release 1.0
(tag ``1.0``). A reading of 1.0 as chip integration would use it found six
changes, E1 to E6. The first three change logic, the other three the
hand-off views.

====  ==========================================================  ==================================================
id    change                                                      where
====  ==========================================================  ==================================================
E1    every SRAM's enables held inactive while ``test_mode`` is   ``eco/01-memories-in-scan-modes.patch``
      1, and no SRAM read data reaches a scan flop in capture
E2    every read of the register file's protected copy checked,   ``eco/02-register-copy-errors.patch``,
      with ``STATUS.COPY_CE``, ``CNT_CE``, ``CNT_UE``,            ``doc/interface.rst``
      write-back and two new ``ERR_INJ`` bits
E3    assertions on the five array reads that synthesis flags,    ``eco/02-register-copy-errors.patch``
      and on the sequencer's command kind
E4    LEF obstructions cut back at each signal pin                ``scripts/handoff_views.tcl``
E5    Liberty abstracts of ``mbist`` beside ``func``              ``scripts/handoff_liberty.tcl``
E6    power by mode and IR split regenerated by committed         ``scripts/power_mode.tcl``,
      scripts                                                     ``scripts/power_tables.py``
====  ==========================================================  ==================================================

How the ECO is built
--------------------

The released ``rtl/``, ``tb/`` and ``model/`` stay as they were, so that
``make`` still rebuilds 1.0's routed database, and ``make signoff`` checks
its DEF against the released one byte for byte before the ECO starts. The
changes of the sources are patches in ``eco/``, which ``make eco-source``
applies in order to a copy in ``build/eco/src``. The ECO then runs as a
stage of its own on 1.0's routed database before fill (``5_2_route``):

#. The patched RTL is synthesized with 1.0's script.
#. ``scripts/eco_netlist.py`` gives that netlist the released layout's scan
   structure: every register takes the layout's name and scan cell with its
   SI and SE, the lockup latches and scan outputs stand as in the layout,
   and the hold buffers ahead of register and macro pins keep their names.
   Gates of the new netlist get names of their own (``eco_*``).
#. ``flow/eco.tcl`` brings that netlist into the database with the router's
   netlist update. Registers, macros and ports take the signals of the new
   netlist, the changed cones come in as new gates, and gates that drive
   nothing any more go. Hold buffers that stood ahead of a changed pin come
   back in their places, between the new driver and the pin.
#. The new flops are swapped for their scan twins and join the shortest
   chain of their region at the end that runs on their clock, so no lockup
   latch is needed. ``test_mode`` gets a placed tree, and other new nets of
   more than 24 pins a tree of their own.
#. Every cell of 1.0 is locked. The new cells start at the centre of the
   cells they connect and are legalized to the nearest free sites, outside
   a blockage over the strip under the SRAM row and the lower channels
   along the SRAMs' read pins, which carried 1,177 of the 1,228 gcells that
   1.0's global routing left over capacity. Repair may size and buffer new
   cells only.
#. Only the nets that meet a new cell are routed again, globally and then in
   detail, and up to two rounds of repair on extracted wires follow. Fill,
   the final report and the GDS are the flow's own steps.

The netlist update proves most unchanged logic equal to the layout's and
keeps it. Its solver gives up on the error pair's compare tree, about 3,300
cells, and would rebuild that cone in the form that the new synthesis gave
it, which routed 190 ps slower. The ECO netlist therefore keeps the released
cone of ``err_pair`` under the released names, and sign-off's equivalence
check proves the final netlist against the new synthesis as a whole.

What stays frozen
-----------------

The ECO's sign-off configuration (``signoff/chalkline_mmu_eco.toml``)
includes the locked limits and compares the ECO layout with 1.0's routed
database. Ports, pin shapes, pin order, outline, placement and the clock
tree are kept. The only exceptions, generated from the ECO stage's list of
changes, are the gates of the changed cones that drive nothing after the
update and the five new flops, which are new sinks of the clock tree. No
cell of 1.0 is moved or resized.

Read data in the scan modes
---------------------------

E1 bounds the read data where it costs fewest cells. Each main-TLB way
registers its 120 data bits and 8 syndrome bits right after the bank
select, so gating that register's input (512 AND gates) keeps every macro
output out of the scan flops, while gating at the macro pins would take
1,024 gates for the main TLB alone and crowd the pin channels further. The
walk cache is read combinationally into the walkers, so its existing
read-valid select takes ``test_mode`` instead (one gate). Each wrapper's
MBIST compare and enables take ``test_mode`` after the port select (three
gates a macro). In ``func`` and ``mbist`` ``test_mode`` is 0 and nothing
changes, which the equivalence run against 1.0's netlist shows.

Measured on release 1.1
-----------------------

These figures come from the whole sign-off of the ECO layout in the runs
table ("ECO whole sign-off", ``runs/019-release-1.1-eco.rst``) and from the
project's own scripts on the same layout.

==================================  ====================  ====================
figure                              release 1.0           release 1.1
==================================  ====================  ====================
setup at SS                         +64.2 ps              +40.8 ps
hold, every mode                    +10.1 ps              +10.1 ps
power of the workload (estimate)    68.8 mW               68.95 mW
IR drop, VDD / VSS                  1.33% / 1.58%         1.33% / 1.58%
placed logic cells                  83,844                85,438
utilization                         53.0%                 53.3%
scan flops, chain lengths           19,183, 959 to 960    19,188, 959 to 960
worst read path of the main TLB     +571.7 ps             +418.1 ps
worst read path of the walk cache   +118.5 ps             +114.3 ps
==================================  ====================  ====================

The main TLB's read paths lost about 170 ps to the read-data gate and the
detour to the free rows above the blocked strip, and keep over 400 ps. The
SRAM paths are the flow's figures at SS (``make pnr-sram-paths``) and, like
every path through an SRAM, estimates.

Release 1.2
===========

Release 1.2 is the function, outline and pins of release 1.1 on a new full
layout with fewer cells and less power. It is not an ECO. The patches of
1.1's ECO are folded into ``rtl/``, ``tb/`` and ``model/``, and ``make
signoff`` builds 1.2 with the ordinary flow: synthesis, the layout to GDS,
the hand-off views and the sign-off of ``signoff/chalkline_mmu.toml``.
Releases 1.0 and 1.1 are rebuilt from their tags (``1.0`` and ``1.1``), each
with the scripts and configuration it was released with.

What stays as in 1.1
--------------------

Chip integration must be able to swap 1.1's abstract for 1.2's and change
nothing else. The die stays at 451.224 x 114.21 um (51,534 um2) with the
core derived under RTL freeze, and the 523 signal pins keep their names,
layers, shapes and order. ``make abstract-pins-check`` compares every pin of
the new abstract with 1.1's abstract in ``views/1.1``, shape for shape. The
copy regions, the SRAM row and its instance paths, the port budgets, the
four modes, the 20 scan chains, MBIST and the locked limits are kept as
well. In the scan modes the clock pins must still be allowed at least the
40.9 ps of skew that 1.1's integration notes publish, since a chip built
around 1.1 may already use it.

The function is 1.1's. ``make equiv-1.1`` must prove the synthesized netlist
equivalent to 1.1's RTL in the functional mode, with each new clock gate standing
for the register enable that it replaces. An extra bench
(``tests/cases/tb_release12.sv``) checks the error pair from reset with
every port idle.

The flow runs no drop analysis of its own. The stock step feeds the grid
over every top strap and has neither the workload's activity nor the SRAM
power of the requirements, so its figure is not the one that the limit
applies to. Sign-off's IR check feeds the grid from the bumps at the
storm's power.

Where 1.1's cells and power go
------------------------------

We measured 1.1 before changing anything (``runs/020-measure-1.1.rst``).
Its layout holds 85,438 logic cells, of which 58,795 come from synthesis.
Most of the other 26,643 are buffers on the long nets between the copies
and the shared middle, and the clock tree.

==================================  ======  ==================================================
cause in the 1.1 layout             cells   where
==================================  ======  ==================================================
setup and slew repair               11,121  8,394 between the copy regions, 5,714 on nets of
                                            50 um or more
hold repair                         6,927   5,083 between the copy regions
clock tree builder                  3,593   leaves aimed at a slew of 37.5 ps
clock balance delay                 1,145   gated branches and test clocks brought to the
                                            taps' latency
``scan_en`` tree                    1,065
==================================  ======  ==================================================

Of the workload's 68.95 mW, the standard cells draw 18.47 mW. The rest is
the SRAMs' figure (50.48 mW), which comes from their Liberty views and the
requirements, so no standard-cell lever moves it.

==================================  ========
standard cells in 1.1               mW
==================================  ========
clock tree builder's buffers        6.39
clock balance delays                2.31
trunk, taps and clock gates         0.37
registers                           7.87
other logic                         1.53
total                               18.47
==================================  ========

Of the 19,275 flops, 11,394 sit behind the 169 clock gates, 1,414 hold their
value through an enable mux on the free clock, and 6,467 load on every
cycle. The wiring is tightest in the strip below the TLB macros, at 64 to
68% of its tracks, while M6 over the macros carries 35 to 46% of its 1,313
tracks. The last full global route, 1.0's, left 1,228 gcells over
capacity, 819 of them in that strip, and its first route had put 820 of its
1,988 tracks of overflow on M4 and as many on M6.

Levers
------

We tried five levers, A1 to A5, each on the full flow from synthesis of the
folded RTL (the 1.2 RTL for A4) with 1.1's floorplan, pins and grid. The trials and their
figures are in the record of the levers (``runs/021-release-1.2-levers.rst``),
and the table gives what each lever gained there.

====  ================================================  =================================================
id    lever, as built                                   gain
====  ================================================  =================================================
A1    wire estimates for long nets                      setup and slew buffers 10,716 to 9,761
A2    SRAMs on the register tree, shell registers on    no hold buffer left on the TLB read data, hold
      the east trunk, hold repaired on global-route     buffers 6,927 to 2,803 with A3
      and extracted wires
A3    leaf slew of 50 ps, one tree per trunk, setup     tree buffers 3,593 to 2,504, balance delays 1,145
      repair aimed 20 ps beyond zero                    to 22, about 2,300 fewer hold buffers
A4    33 clock gates on idle register banks             standard cells 15.64 to 13.42 mW, for 1,356 cells
A5    a new arrangement of the SRAM row                 not tried
====  ================================================  =================================================

**A1.** The platform prices every signal wire at 32 ohm/um, but the long
crossings of the row route on M4 to M7 at 12 to 20 ohm/um, so repair spaced
their repeaters too close. Placement's estimates now price signal wires as
M4 and M5 (``flow/signal_rc.tcl``), and the repair after global routing
prices each net by the layers that the router gave it. Three stronger forms
were tried and left out. Raising the global router's capacity on M4 to M7
cut M2's resource by a third and raised the overflow. Keeping the nets of
100 um or more on M4 to M7 made placement's setup repair insert 3,948
buffers where it had inserted 1,429. Pricing placement's wires as M6 and M7
moved 862 setup buffers into slew, hold and remapped gates for the same
count. Estimates in global placement itself added more slew and hold
buffers than they saved.

**A2.** The lockstep shell's registers that feed each other (the three hold
stages, the compare and the first stage of the checker's input delay) hang
on the east trunk, so the only hop across the clock root is the main copy's
result into hold stage 1, a long wire. Counted by hop, though, most of 1.1's
hold buffers were not on the shell. At global route 2,287 of 1.0's hold
buffers lay on the main TLB's read data, between the SRAMs' read pins and
the read registers. The SRAMs were clocked from the taps' feeds, a tree
depth before the registers, so once the balance had delayed the taps by 50
to 70 ps their read data arrived too soon. The SRAMs are now sinks of the
register tree, which leaves 94 hold buffers at their inputs and none on the
read data. Hold repair waits for global-route wires, with a margin of 5 ps,
and the routed layout adds about 150 more buffers on extracted wires.

**A3.** The tree builder aimed its leaves at 37.5 ps. At 50 ps the same taps
needed 2,271 buffers instead of 3,593 (``PNR_CTS_ARGS`` in ``tools/pnr.mk``).
Taps still needed about 1,000 balance delays, because the gated branches
hang on a tap's feed and are shallower than the tap's own tree. With
``CLOCK_TAP_SINKS`` at 0 the tree builder grows one tree under each trunk
with the gated branches in it. That leaves 22 delay buffers, all on the
test clocks, and 2,504 tree buffers, and hold repair needed 2,329 fewer
buffers in the same placement. The skew of the single tree is higher, and
sign-off's setup fell to +15.3 ps at ``dreq_va[1]``. Setup repair therefore
aims 20 ps beyond zero (``SETUP_SLACK_MARGIN``), which cost 25 cells and
brought sign-off's setup to +63.4 ps. A leaf slew of 60 ps took 589 more
tree buffers out but added 1,238 hold buffers, so release 1.2 keeps 50 ps
(the repaired RTL's layout is in the last section).

The single tree spreads clk's registers further than the taps did. The
builder left the west copy's gated branches up to 45 ps early and the
register file's 25 ps late, 86 ps apart in all against the plan's 60 ps,
where the taps had given 52.6 ps. The clock gates are therefore balance
groups aimed at a sample of clk's registers, after the tree and after
global routing (about 120 delay buffers in all), which brings the spread to
64 to 68 ps. Aiming the last balance, on extracted wires, 5 ps higher took
it to 61 ps but the routed hold from +7.9 to +5.5 ps, so it stays as it is.
The early leaves are now delayed on the routed
wires instead (next section), which brings the spread to 56.4 ps.

The scan modes time the three clocks together, and 1.1's integration notes
let the chip skew their pins by up to 40.9 ps there. At the new hold margin
of 5 ps the first 1.2 layout allowed only 33.7 ps, at the reset and status
synchronizers between the clocks. The layout constraints therefore give
the paths between ``clk``, ``cfg_clk`` and ``tck`` 55 ps of hold
uncertainty (sign-off's own constraints keep 10 ps), and the block now
allows 82.5 ps (``make handoff-skew``).

**A4.** The RTL gains 33 clock gates in front of banks that load on a shared
condition and idle on most cycles of the workload, 1,170 flops in all: the
sequencers' command fields and run state and the micro-TLBs' valid bits in
both copies, the port queues' output and replay registers, the AXI places
and AR register, recovery's command, and the register file's operation,
command, invalidation and counter registers, besides the MBIST sequencer.
Each gate goes through ``clock_gate`` with its test enable on ``scan_en``,
and it opens on exactly the cycles on which its bank could take a new
value, so the next state of every register is 1.1's. Synthesis gives
60,335 cells against 60,193, because most gated banks keep a reset gate at
each flop, and the layout 77,364 against 76,008, because an enable must
settle a gate stage before the clock and repair sized and remapped about
1,600 more cells. The gain is power, measured on the workload by sign-off's
power check.

=====================  ========  ====================  ====================
group (mW)             1.1       A1 to A3 (trial 7)    A1 to A4 (trial 14)
=====================  ========  ====================  ====================
clock tree             9.07      6.41                  5.32
registers              7.87      7.89                  6.76
other logic            1.53      1.34                  1.34
SRAMs (estimate)       50.48     50.48                 50.48
total                  68.95     66.12                 63.90
=====================  ========  ====================  ====================

Without the gates the block misses the power goal, so A4 goes in. The banks
that load on every cycle were left alone. They take unused data on idle
cycles, so a gate would leave a different value in them than 1.1 does, and
the equivalence with 1.1 would fail. The largest are the lookup pipeline
of each copy (about 760 flops) and the main-TLB read register (512). The
ten sticky status bits stay on the free clock because their enable comes
from the walk cache's SEC-DED decoder, which would end a read path at a
gate enable. The MBIST done and fail bits stay as well. A gate there left
a survivor in the mutants check, for the clock pins of eleven flops that
are idle in every functional cycle. Both SRAM wrappers also assert
(``a_macro_enable``) that the macro enable rises only for a lookup read, a
released write or MBIST, since an extra read changes no output and the
bench cannot see it.

**A5.** Not tried. The strip under the macros still carries most of the
overflow, but the outline, the pins and the pairs facing their channels are
fixed, and we found no orientation or spacing in the same row that frees
that strip.

Levers after the first whole sign-off
-------------------------------------

The first whole sign-off of 1.2 left the layout at 77,744 cells
(``runs/022-signoff-1.2.rst``). We then counted the cells of that layout by
the stage that added them, and found three more causes. The trials are in
``runs/023-release-1.2-second-attempt.rst``.

====  ================================================  =================================================
id    lever, as built                                   gain
====  ================================================  =================================================
A6    global placement keeps none of its own buffers    76,278 cells against 77,750
A7    the middle flop of each flop-to-flop chain holds  synthesis 60,335 to 58,416 cells
      the complement
A8    hold repair stops at its margin, and flops on     hold buffers about 3,100 to 1,600, slew and
      long nets get a larger size before repair         capacitance buffers 3,244 to 2,036
====  ================================================  =================================================

**A6.** Timing-driven global placement buffers and sizes the design twice
while it spreads the cells (at overflows of 0.3 and 0.18), and the layout
tool keeps what it added by default. In the layout of trial 20 that step
took the design from 60,323 to 69,942 cells, about 8,500 of them repair
buffers, on wires that the final placement mostly does not have. The hop
from ``u_input_delay.stage1[100]`` to ``stage2[100]``, 90 um long with 638
ps of setup slack, carried five repeaters. Placement now only weights nets
by timing (``GPL_KEEP_OVERFLOW`` of 0), and the repair after placement
buffers the placed design.

**A7.** The kit's scan flops give QN only, so a register that takes another
register's value directly needs an inverter between them. Of the 7,397
inverters on flop outputs in synthesis, 1,913 fed nothing but flop inputs:
809 between the two stages of the checker's input delay, about 430 from its
second stage into the checker, and 360 along the lookup's key and tag
stages. The second stage of the delay line and the second key and tag stage
now hold the complement, so neither hop around them needs an inverter
(``lockstep_delay``, ``mmu_core``). The ports of both modules are
unchanged, and ``make equiv-1.1`` proves both against 1.1, register by
register with either polarity.

**A8.** Two repair habits of the layout tool added cells that timing did not
need. Its hold repair pads ends that already meet the margin: after global
routing it met the 5 ps margin at 1,691 buffers and went on to 2,906,
leaving the input ports 19 to 80 ps of hold slack. It now stops at the
margin, and the routed stage aims at 8 ps, since sign-off reads hold up to
2 ps below the flow. And every flop comes out of synthesis as the smallest
scan cell, whose QN reaches the 320 ps slew limit at SS near 22 fF, about
100 um of wire, so repair buffered 2,140 flop outputs with 4,286 cells.
Before the placement's repair, each flop whose farthest load sees more than
240 ps now takes the smallest larger size that brings it under
(``flow/flop_drive.tcl``): 1,819 flops, 895 of them SDFHx2, 273 SDFHx3 and
651 SDFHx4.

The routed stage also repairs slew on extracted wires, which mended the two
pins of the first whole sign-off, and it balances the clocks that the
global-route estimate had misplaced. That estimate puts clk's registers
about 40 ps later than the drawn wires do, so ``cfg_clk`` and ``tck`` are
no longer balanced to it but to the drawn clk, and the leaves of clk whose
earliest register lies more than 45 ps before the latest get a delay buffer
for each 20 ps. That took clk's spread from 66.5 to 56.4 ps, against the
plan's 60 ps. A leaf behind a clock gate counts too, and so do registers
that hang on a gate without a tree buffer: a gated branch is balanced by
its mean, and on the repaired RTL one such bank of 101 registers lay 73 ps
before the latest register.

Goals
-----

The sign-off configuration holds the goals of 1.2 beside the locked limits.
The 1.2 columns give the first whole sign-off (``runs/022-signoff-1.2.rst``)
and the release run (``runs/024-release-1.2.rst``).

==================================  ===============  ==========  ==============  ==============
figure                              goal             1.1         1.2, first      1.2, release
==================================  ===============  ==========  ==============  ==============
placed logic cells                  at most 72,000   85,438      77,744          71,770
workload power (estimate)           at most 65.5 mW  68.95 mW    64.80 mW        64.48 mW
setup at SS                         at least +25 ps  +40.8 ps    +78.8 ps        +56.3 ps
hold, every mode at SS and FF       at least +5 ps   +10.1 ps    +8.9 ps         +6.9 ps
==================================  ===============  ==========  ==============  ==============

The table counts the final DEF of each layout with
``scripts/cell_breakdown.py``.

=====================================  =======  ==============  ==============
cause                                  1.1      1.2, first      1.2, release
=====================================  =======  ==============  ==============
synthesized netlist                    58,795   58,347          56,656
setup repair (rebuffer, split)         9,744    8,381           6,272
slew, capacitance and fanout repair    1,377    2,543           1,910
hold repair                            6,927    3,128           2,093
clock tree builder, trunk and taps     3,608    2,526           1,772
clock balance and leaf delays          1,145    192             230
``scan_en`` tree                       1,065    541             536
port buffers                           409      430             432
gate clones and remaps                 1,148    1,453           1,671
tie cells, lockup latches and other    1,220    203             198
logic cells                            85,438   77,744          71,770
=====================================  =======  ==============  ==============

Setup repair on the long nets between the copies and the shared middle is
still the largest part of what the layout adds. The goal is met by 230
cells, which is less than the repair's own scatter: two layouts that
differed only in a clock balance after global routing came out 1,128 cells
apart. 1.2 is released only when the whole sign-off ends in ``SIGNOFF
PASS`` with its goals included; the release run is
``runs/024-release-1.2.rst``.

Layout of the repaired RTL
--------------------------

The repairs after 1.2 grew synthesis by about 490 cells (58,416 to 58,893),
and the first layouts of the repaired RTL placed 73,061 to 74,813 logic
cells. Three changes to the flow brought the layout back under the goal
(``runs/025-repairs-after-1.2.rst``, ``runs/026-clock-leaves-and-hold-cells.rst``):

* The tree's leaves aim at 60 ps of slew at SS, which needs about 650 fewer
  tree buffers than 50 ps. A leaf that the router draws on the lower layers
  can still end over sign-off's 60 ps at TT, so the routed stage gives each
  tree buffer whose clock pins see more than 60 ps at SS a twin on its input
  net, which drives the far half of its pins.
* Hold repair may use the delay cells HB1 to HB4, which the platform's list
  of cells to avoid had barred together with the weak ``*xp*`` logic cells.
  The hold cells fell from about 2,180 to about 1,300. About half of that
  is on the input ports' nets, whose capture registers sit behind the
  queues' clock gates and saw the clock 30 and 37 ps after the ports'
  reference register at FF on the two paths that we read.
* The repairs pay half their default area for speed (0.6% of cell area for
  1% of the period), since setup had ended about 48 ps above its goal.

The whole sign-off of that layout passed with its goals
(``runs/026-clock-leaves-and-hold-cells.rst``):

==================================  ===============  ==============  ==============
figure                              goal             1.2, release    repaired RTL
==================================  ===============  ==============  ==============
placed logic cells                  at most 72,000   71,770          71,569
workload power (estimate)           at most 65.5 mW  64.48 mW        64.77 mW
setup at SS                         at least +25 ps  +56.3 ps        +51.3 ps
hold, every mode at SS and FF       at least +5 ps   +6.9 ps         +6.3 ps
==================================  ===============  ==============  ==============

The repair's scatter between layouts of one netlist is still up to 1,500
cells, so the cell goal is met by less than that scatter.

