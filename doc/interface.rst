chalkline-MMU interface
=======================

chalkline-MMU translates the instruction and data addresses of one core.
It takes a 48-bit virtual address with its ASID and VMID on each of two
translation ports and returns a 40-bit physical address, ten attribute bits
and a fault code. Translations come from a micro-TLB per port, a shared main
TLB and, on a miss, a four-level walk of the page tables over a 64-bit AXI4
read port. Two copies of the translation logic run in lockstep, and the
error pair reports whether they agree. A register port on its own clock
controls the block, and a TAP starts the memory self-test.

Everything in this document is seen at the ports of ``chalkline_mmu``.
Names and widths are those of the RTL.

Clocks and resets
-----------------

=============  ===  =========  ====================================================
port           dir  clock      description
=============  ===  =========  ====================================================
``clk``        in              800 MHz, translation ports, AXI port, error pair
``rst_n``      in   async      reset of the ``clk`` domain, also the AXI ARESETn
``cfg_clk``    in              100 MHz, register port
``cfg_rst_n``  in   async      reset of the register port's request side
``tck``        in              25 MHz, TAP
``trst_n``     in   async      TAP reset, acts with ``tck`` stopped
=============  ===  =========  ====================================================

The three clocks are asynchronous to each other. All resets are active low.
``rst_n`` and ``cfg_rst_n`` act at once when asserted and are released inside
the block two edges of their clock after the pin rises. Every input below is
sampled, and every output changes, on the rising edge of its clock, except
``tdo``.

Translation ports
-----------------

Port 0 carries instruction fetches (``ireq_*``, ``iresp_*``) and port 1 data
accesses (``dreq_*``, ``dresp_*``). The two ports are identical.

================  ===  =====  =========================================
port              dir  width  description
================  ===  =====  =========================================
``ireq_valid``    in   1      request valid
``ireq_ready``    out  1      request accepted when both are high
``ireq_va``       in   48     virtual address
``ireq_asid``     in   16     address space identifier
``ireq_vmid``     in   8      virtual machine identifier
``iresp_valid``   out  1      response valid
``iresp_ready``   in   1      response taken when both are high
``iresp_pa``      out  40     physical address
``iresp_attr``    out  10     attributes of the leaf descriptor
``iresp_fault``   out  4      fault code, 0 for a good translation
================  ===  =====  =========================================

Both channels follow the usual valid and ready rules. Once the requester
raises ``ireq_valid`` it holds the request stable until ``ireq_ready`` is
high at an edge. The block holds ``iresp_valid`` and the response stable in
the same way until ``iresp_ready`` is high. ``ireq_ready`` is registered and
does not depend on ``ireq_valid`` in the same cycle.

Responses of one port leave in the order of their requests, faults and
replays included. There is no ordering between the two ports. A port accepts
one request and returns one response per cycle, so a stream of micro-TLB hits
with ``iresp_ready`` held high is answered at one translation per cycle on
each port. The main TLB takes one lookup per cycle, so main-TLB hits of both
ports together are answered at one translation per cycle, apart from the
start of a stream.

Each port holds up to 12 requests, from the edge that accepts a request to
the edge at which its response is taken. ``ireq_ready`` is high at an edge
unless one of these was true after the previous edge:

* 12 requests of that port are held,
* the ``clk`` domain is in reset,
* the invalidation sweep that follows a reset or a memory test is running,
* the memory test owns the SRAMs, or a start of it is waiting for the
  block to drain,
* recovery is running (``RECOVERY_ACTIVE`` in ``STATUS``),
* the requests held at a recovery are still being replayed. The replay
  starts at the edge at which ``err_pair`` returns to 01 or 10 and issues
  one request a cycle on each port, so with N the most requests that one
  port replays, ready is high again at most N + 1 edges after that edge
  (5 edges with 4 held).

Latency
~~~~~~~

The latency of a request is the number of rising ``clk`` edges from the edge
that accepts it to the edge after which ``iresp_valid`` is high with its
response. For example, a request accepted at edge 100 that hits in the
micro-TLB has its response valid from just after edge 105, and it can be
taken at edge 106 at the earliest. Its latency is 5.

=====================  =======  =====
case                   latency  limit
=====================  =======  =====
micro-TLB hit          5        7
main-TLB hit           9        9
=====================  =======  =====

These hold without contention, with ``iresp_ready`` high and no earlier
response of the port still waiting. A miss in the main TLB takes a walk, and
its latency depends on the AXI read latency.

Translation
-----------

A request is first looked up in the micro-TLB of its port and then in the
main TLB, both tagged with VA[47:12], ASID and VMID. On a miss the context
table gives the root of the page tables for the request's (VMID, ASID), and
the walker reads the descriptors. A good translation is written into the
main TLB and into the micro-TLB of the port that asked for it. The block
does no permission checks. The attributes of the leaf descriptor are passed
through unchanged.

Page tables
~~~~~~~~~~~

The page tables have four levels, a 4 KB granule and 64-bit little-endian
descriptors. The descriptor of level L is read at
``{table[39:12], index, 3'b000}``, where ``table`` is the root for level 0
and the table address of the previous descriptor after that.

=====  ===========  =====================================
level  index        block output address
=====  ===========  =====================================
0      VA[47:39]    not allowed, translation fault 4'h4
1      VA[38:30]    ``{desc[39:30], VA[29:12]}``
2      VA[29:21]    ``{desc[39:21], VA[20:12]}``
3      VA[20:12]    ``desc[39:12]`` (page)
=====  ===========  =====================================

=========  ===========================================================
bits       meaning
=========  ===========================================================
0          valid
1          type. Levels 0 to 2: 1 table, 0 block. Level 3: 1 page,
           0 reserved (translation fault 4'h7)
11:2       attributes, taken from the leaf as ``attr[9:0]``
39:12      next table address, or output address bits
63:40      ignored
=========  ===========================================================

The attribute bits of table descriptors are ignored. A block at level 1 or 2
is installed as the 4 KB page that holds the VA, so a later access to
another page of the same block walks again. The response carries
``pa = {output page, VA[11:0]}``.

Context table
~~~~~~~~~~~~~

Eight context entries map (VMID, ASID) to the root table address PA[39:12].
A walk takes the lowest-numbered entry that is valid and whose VMID and ASID
both equal the request's. If none matches, the response carries fault 4'hC
and no descriptor is read. The context table is used only by walks, so a
translation already in a TLB is still returned after its context entry has
changed. Software that changes an entry also invalidates that (VMID, ASID)
with ``INV_CMD``.

Fault codes
~~~~~~~~~~~

On any fault the response carries ``pa = 0`` and ``attr = 0``, and nothing is
installed in any TLB. A request that faults walks again every time.

============  ==========================================================
fault         cause
============  ==========================================================
4'h0          none
4'h4 + L      translation fault at level L (invalid descriptor, block at
              level 0, reserved type at level 3)
4'h8 + L      external abort on the descriptor read of level L (``rresp``
              SLVERR or DECERR)
4'hC          no context entry matches (VMID, ASID)
4'hD          uncorrectable error in the stored request
============  ==========================================================

Caches and their visible effects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has ``UTLB_ENTRIES`` micro-TLB entries (6 in this design). They are
replaced in round-robin order, so a page filled into a port's micro-TLB hits
there until that port has made ``UTLB_ENTRIES`` further fills or an
invalidation removes it. A main-TLB hit fills the micro-TLB as a walk does.

The main TLB has 512 sets of 4 ways. The set is VA[20:12]. A refill takes the
lowest way that is invalid or holds an uncorrectable error, and otherwise a
way chosen by a pseudo-random counter that advances only on refills. A page
is never held in two ways of a set. When a refill finds the page already
present (installed while its walk ran), it overwrites that way.

The walk cache holds table descriptors of levels 0 to 2, never leaves or
faults. A walk therefore reads the descriptors of levels k to the leaf for
some k from 0 to 3, in level order, and which levels it skips is free. After
any invalidation or context write, the first walk of each page reads all its
levels from level 0, because those commands clear the whole walk cache.

``CTRL.UTLB_EN = 0`` stops lookups and fills of both micro-TLBs, so a hit in
the main TLB takes 9 cycles. ``CTRL.WCACHE_EN = 0`` stops lookups and fills
of the walk cache, so every walk reads from level 0. Invalidations still
clear both structures while they are disabled, and they can be enabled again
at any time. A ``CTRL`` write applies to requests accepted after its
acknowledge.

AXI4 read port
--------------

===================  ===  =====  ==============================================
port                 dir  width  value or description
===================  ===  =====  ==============================================
``axi_arvalid``      out  1
``axi_arready``      in   1
``axi_araddr``       out  40     descriptor address, 8-byte aligned
``axi_arid``         out  2      walk slot 0 to 3
``axi_arlen``        out  8      0 (one beat)
``axi_arsize``       out  3      3 (8 bytes)
``axi_arburst``      out  2      2'b01 (INCR)
``axi_arcache``      out  4      4'b0010 (normal, non-cacheable)
``axi_arprot``       out  3      3'b001 (privileged, secure, data)
``axi_rvalid``       in   1
``axi_rready``       out  1      high whenever the ``clk`` domain is out of reset
``axi_rdata``        in   64     descriptor
``axi_rid``          in   2
``axi_rresp``        in   2      2'b00 OKAY, 2'b10 SLVERR, 2'b11 DECERR
``axi_rlast``        in   1      ignored (always one beat)
===================  ===  =====  ==============================================

Up to four walks run at once over both ports, each with its own ID, and each
has at most one read outstanding. An ID is not reused until its R beat has
returned. R beats of different IDs may return in any order. ``rresp`` 2'b01
is treated as OKAY. An R beat whose ID has no outstanding read is dropped and
sets ``STATUS.STRAY_R``. Once ``axi_arvalid`` is high it stays high with the
same request until ``axi_arready``, also through recovery.

Misses to one page share one walk. A request that misses while a walk of
the same page (VA[47:12], ASID, VMID) is in flight, or while its refill is
still on its way to the main TLB, waits for that walk. Without errors or
recovery, one page therefore costs at most one walk between two
invalidations, whichever port asks.

Register port
-------------

=================  ===  =====  ==============================================
port               dir  width  description
=================  ===  =====  ==============================================
``cfg_req``        in   1      request
``cfg_write``      in   1      1 write, 0 read
``cfg_addr``       in   8      word address
``cfg_wdata``      in   32     write data
``cfg_ack``        out  1      acknowledge
``cfg_rdata``      out  32     read data, valid while ``cfg_ack`` is high, 0
                               otherwise
=================  ===  =====  ==============================================

The port uses a four-phase handshake on ``cfg_clk``. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and
holds them until ``cfg_ack`` rises. It then lowers ``cfg_req``, and the block
lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is low. A read,
or a write that starts no command, is acknowledged within 8 ``cfg_clk``
cycles of ``cfg_req`` rising. Writes to ``INV_CMD``, ``CTX_ID`` and
``CTX_ROOT`` are acknowledged only when their command has completed. A
command cut by ``cfg_rst_n`` still runs to its completion, and the next
access starts only then. Its 8 cycles count from the later of that
completion and ``cfg_req`` rising. An access starts in the ``clk`` domain
only while no recovery runs and the domain is out of reset, and once
started it runs to its end. A read
executes two ``clk`` edges after it starts, and a ``STATUS`` read returns
the live bits (``RECOVERY_ACTIVE``, ``SWEEP_ACTIVE``, ``CMD_PENDING``) as they
are at that edge. A read started in the last cycle before recovery can
therefore return ``RECOVERY_ACTIVE`` = 1, while a read requested during
recovery waits and returns after it.

Registers
~~~~~~~~~

Unlisted addresses read 0 and ignore writes, and are acknowledged. Bits not
listed read 0. Reset values apply after a reset of the ``clk`` domain.

=============  ================  ========  ===========  ==================================================
address        name              access    reset        fields
=============  ================  ========  ===========  ==================================================
0x00           ``CTRL``          rw        0x00000003   [0] ``UTLB_EN``, [1] ``WCACHE_EN``
0x01           ``STATUS``        ro, w1c   0x00000000   sticky, write 1 to clear: [0] ``LOCKSTEP_ERR``,
                                                        [1] ``TLB_CE``, [2] ``TLB_UE``, [3] ``WC_CE``,
                                                        [4] ``WC_UE``, [5] ``PQ_CE``, [6] ``PQ_UE``,
                                                        [7] ``STRAY_R``, [8] ``INTERNAL_ERR``,
                                                        [9] ``COPY_CE``.
                                                        Live: [16] ``RECOVERY_ACTIVE``,
                                                        [17] ``SWEEP_ACTIVE``, [18] ``CMD_PENDING``
                                                        (an ``INV_CMD``, context write or sweep has
                                                        not completed). With no sticky bit set,
                                                        ``STATUS`` reads 0x00060000 during a sweep,
                                                        but 0x00020000 in the first cycle of the
                                                        sweep after a memory test
0x02           ``INV_CMD``       wo        0            [1:0] 0 all, 1 by ASID and VMID, 2 by VA, ASID and
                                                        VMID, 3 ignored
0x03           ``INV_ID``        rw        0            [15:0] ASID, [23:16] VMID
0x04           ``INV_VA_LO``     rw        0            [31:12] VA[31:12]
0x05           ``INV_VA_HI``     rw        0            [15:0] VA[47:32]
0x08 + 2i      ``CTX_ID(i)``     rw        0            [15:0] ASID, [23:16] VMID, [31] valid
0x09 + 2i      ``CTX_ROOT(i)``   rw        0            [27:0] root table PA[39:12]
0x18           ``ERR_INJ``       wo        0            [11:0] one-shot requests, see below
0x19           ``CNT_UTLB_HIT``  ro, wc    0            micro-TLB hits, both ports
0x1A           ``CNT_TLB_HIT``   ro, wc    0            main-TLB hits
0x1B           ``CNT_WALK``      ro, wc    0            walks started
0x1C           ``CNT_FAULT``     ro, wc    0            responses with a fault
0x1D           ``CNT_RECOVERY``  ro, wc    0            recoveries
0x1E           ``CNT_CE``        ro, wc    0            corrected errors, all structures
0x1F           ``CNT_UE``        ro, wc    0            uncorrectable errors, all structures
0x20           ``ID``            ro        0x0C1A0001
=============  ================  ========  ===========  ==================================================

Here i runs from 0 to 7, so the context registers fill 0x08 to 0x17. A write
of any value to a counter clears it. Counters are 32 bits wide and stop at
0xFFFFFFFF. They count events of values that passed the lockstep compare. A
walk counts once its start has passed the compare, even if recovery drops
the walk later, and work replayed after a recovery counts again.
``CNT_UTLB_HIT`` can advance by two in one cycle.

``STATUS.TLB_CE`` and the other array bits are set by any read of that
structure that reports the error, on any way. ``CNT_CE`` and ``CNT_UE`` count
one per lookup, walk-cache read, issued request or read of the register copy
that reports the error.
SEC-DED corrects the data that is used, but the stored word is not written
back. A TLB or walk-cache way with an uncorrectable error is treated as a
miss, and the refill that follows writes over it.

A write to ``CTX_ID(i)`` or ``CTX_ROOT(i)`` updates the entry and runs a
context write command, which clears the whole walk cache and stops walks in
flight from installing anything. A write to ``INV_CMD`` takes the ASID, VMID
and VA from ``INV_ID``, ``INV_VA_LO`` and ``INV_VA_HI`` as they are at that
moment. The command removes every matching micro-TLB and main-TLB entry,
clears the whole walk cache and stops walks in flight from installing
anything. Its acknowledge comes when the last array write of the command has
been released. Requests accepted after the acknowledge never see a removed
entry.

Register copy
~~~~~~~~~~~~~

The register file keeps ``CTRL`` and the eight context entries as SEC-DED
(60,53) codewords in a protected copy, and writes every change of them to
the shadow registers of both copies. A context word holds the valid bit in
data bit 52, the VMID in 51:44, the ASID in 43:28 and the root table
PA[39:12] in 27:0. The ``CTRL`` word holds ``CTRL[1:0]`` in data bits 1:0
and zeros above.

Every read of the copy checks its word. The copy is read in two places:

* in the cycle after a register access starts, which reads context word i
  for ``CTX_ID(i)`` and ``CTX_ROOT(i)`` and the ``CTRL`` word for every other
  address, reads and writes alike,
* in each cycle of a reload, which streams the nine words to both shadows
  during recovery.

A correctable error sets ``STATUS.COPY_CE`` and adds one to ``CNT_CE``. An
uncorrectable error sets ``STATUS.INTERNAL_ERR`` and adds one to ``CNT_UE``.
Each read counts once. The register file lies outside both copies, so these
counts do not wait for the lockstep compare. Copy errors never change
``err_pair`` and never start recovery. The word that is left in the copy and sent to the shadows depends
on who read it.

=====================================  ==========================================  ==========================================
read by                                correctable error                           uncorrectable error
=====================================  ==========================================  ==========================================
read, or a write to another address    The corrected word is written back. The     The word stays as it is. A read of
                                       shadows are not written.                    ``CTRL``, ``CTX_ID(i)`` or ``CTX_ROOT(i)``
                                                                                   returns the stored data bits uncorrected.
``CTX_ID(i)`` or ``CTX_ROOT(i)``       The written fields are merged into the      The write is refused. Word i becomes the
write                                  corrected word, which goes to the copy      invalid entry (all 53 data bits 0) with
                                       and both shadows.                           clean check bits, in the copy and both
                                                                                   shadows.
``CTRL`` write                         The written value replaces the word.        The written value replaces the word.
reload                                 The corrected word is streamed and          The invalid entry for a context word, or
                                       written back.                               0x3 for ``CTRL``, is streamed and written
                                                                                   back.
=====================================  ==========================================  ==========================================

A refused context write still runs its context write command, so the walk
cache is cleared and walks in flight install nothing, and the write is
acknowledged when the command completes. An entry that is not valid never
matches, so a walk under a (VMID, ASID) that only entry i held ends with
fault 4'hC. Software should write both registers of that entry again.

An access reads its word in its second ``clk`` cycle and writes back in its
third, the cycle in which a ``CTX_ID``, ``CTX_ROOT`` or ``CTRL`` write writes
its own word. A reload streams a word in one cycle and writes it back in the
next, which keeps the decoder and the encoder in separate cycles. A reload
never starts while an access is in its second or third cycle, and no access
starts while a reload is busy, so a write-back never meets the reload stream
or a register write. An access dropped by a ``cfg_clk`` reset in its second
cycle still sets its flag and count but writes nothing back.

The flags and counts of an access's own copy read are seen by every access
that starts after it is acknowledged. Whether a ``STATUS`` or counter read
already shows those of its own copy read is not specified. A write of 1 to
``STATUS.COPY_CE`` or ``STATUS.INTERNAL_ERR`` whose own read finds an error
of that kind leaves the bit set. A write to ``CNT_CE`` or ``CNT_UE`` clears
it, and the error found by that write's own read is not counted.

After a reset of the ``clk`` domain the copy holds unknown words until the
initialization stream has written the reset values. That stream is not
checked, so it sets no flag, counts nothing and writes nothing back. After
a reset from an unknown state, ``STATUS`` and ``CNT_CE`` read 0.

As an example, write ``ERR_INJ`` bit 11 and then ``CTX_ROOT(2)``. The copy
now holds word 2 with root bits 0 and 1 flipped, while both shadows hold the
written root. A following ``CTX_ID(2)`` write finds the word uncorrectable,
sets ``STATUS.INTERNAL_ERR``, adds one to ``CNT_UE`` and leaves context 2
invalid in the copy and both shadows. Had bit 10 been used instead, the
``CTX_ID(2)`` write would set ``STATUS.COPY_CE``, add one to ``CNT_CE`` and
merge its fields into the corrected root.

Error injection
~~~~~~~~~~~~~~~

Each bit of ``ERR_INJ`` written as 1 requests one injection. Bits 1 to 6 wait
for the next write of their structure, bit 8 for the next response that
passes the lockstep compare, bit 9 for the next main-TLB write that passes
it, and bits 10 and 11 for the next write of the register copy, and they are
then taken. Writing a bit again before it is taken has no further effect.

===  ===============================================================================
bit  injection
===  ===============================================================================
0    one lockstep mismatch at the compare, which starts recovery
1    single-bit error in the next main-TLB array write
2    double-bit error in the next main-TLB array write
3    single-bit error in the next walk-cache array write
4    double-bit error in the next walk-cache array write
5    single-bit error in the next request accepted on either port, port 0 when both
     accept at one edge
6    double-bit error in the next request accepted on either port, port 0 when both
     accept at one edge
7    flip of root bit 0 of context 0 in the main copy only, which starts recovery
     at the next walk under context 0
8    flip of PA bit 12 in the next released response, after its check bits were
     computed. The check before the response port finds it, sets
     ``STATUS.INTERNAL_ERR`` and starts recovery, and the request is replayed
9    flip of set bit 0 in the next released main-TLB write, after the parity of its
     control fields was computed. The write is not performed, ``STATUS.INTERNAL_ERR``
     is set and recovery starts. The request whose refill was dropped is replayed
     and walks again, and a dropped invalidation or sweep write is restarted with
     its command
10   single-bit error in the next write of the register copy, at codeword bit 0
     (data bit 0, which is root PA bit 12 of a context word and ``UTLB_EN`` of
     ``CTRL``)
11   double-bit error in the next write of the register copy, at codeword bits 0
     and 1
===  ===============================================================================

A write of the register copy is a ``CTX_ID``, ``CTX_ROOT`` or ``CTRL`` write,
a write-back of a corrected word, or a word of a reload. Bits 10 and 11 are
taken by the first such write after the ``ERR_INJ`` write, so not by a
write-back in the ``ERR_INJ`` write's own third cycle. Only the copy's stored
codeword is flipped, and the shadows get the correct word. When both bits are
waiting, the next write gets the double-bit error and takes both.

Note that the next array write after an injection can be a sweep or
invalidation write of zeros, whose error is found only when that set is read.

Error pair and recovery
-----------------------

``err_pair[1:0]`` alternates between 01 and 10 on every ``clk`` cycle while
the two copies agree, idle cycles included. It is 00 while the ``clk`` domain
is in reset. When the internal reset is released it shows 10 at once and 01
after the next edge, and alternates from then on. On an error it shows 00 or 11 on every cycle
until recovery ends, and then alternates again.

These errors start recovery and set a sticky bit:

* a mismatch between the two copies, ``STATUS.LOCKSTEP_ERR``,
* a failed check of a held value, ``STATUS.INTERNAL_ERR``. Responses and AXI
  requests are checked before they leave the block. The control fields of
  every released item (response valid and tag, array write enable, set and
  ways, AXI request valid and ID, counter events and command completion) are
  checked at the release, and an item that fails is not released.

An uncorrectable error in a stored request does not start recovery. Both
copies see the same word, so they stay in step, and the request is answered
with fault 4'hD.

During recovery nothing leaves the block except responses and AXI read
requests that passed the compare before the error. Such a response can
still be presented at the edge at which ``err_pair`` first shows 00 or 11
and at the two edges after it. Both copies are flushed at one edge, and
their micro-TLBs and walks are lost, while the main TLB and walk cache keep
their contents.
Recovery waits until every outstanding AXI read has returned, drops those R
beats, reloads both copies' context and control registers from the
register file, restarts an invalidation or sweep that was pending, and
replays, in order, every held request whose response has not been presented
at the port. A response already presented (``iresp_valid`` high) stays until
it is taken and is never repeated. A replayed request is issued as a new
one. It is looked up in the micro-TLB and the main TLB, and on a miss its
walk starts from the deepest level held in the walk cache. ``CNT_RECOVERY``
advances by one for each recovery.

Memory test and TAP
-------------------

==========  ===  ================================================
port        dir  description
==========  ===  ================================================
``tck``     in   test clock, 25 MHz
``tms``     in   mode select, sampled on rising ``tck``
``tdi``     in   data in, sampled on rising ``tck``
``tdo``     out  data out, changes on falling ``tck``, 0 outside
                 Shift-IR and Shift-DR
``trst_n``  in   asynchronous reset to Test-Logic-Reset
==========  ===  ================================================

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
no boundary register. Capture-IR loads 4'b0001.

============  =====  =====================================================
instruction   code   data register
============  =====  =====================================================
IDCODE        0001   32 bits, 0x1C1A0001, selected after reset
MBIST_CTRL    1000   2 bits: [0] start, [1] clear
MBIST_STATUS  1001   12 bits: [0] done, [1] running, [11:2] fail per macro
BYPASS        1111   1 bit, also selected by every other code
============  =====  =====================================================

Update-DR of ``MBIST_CTRL`` with start = 1 starts one March C- pass over all
ten SRAMs at once. Clear = 1 clears done and the fail bits. Capture-DR of
``MBIST_CTRL`` loads 0. Fail bit k + 2 of ``MBIST_STATUS`` belongs to macro
k. Macros 0 to 7 are the main TLB (way w, set bit 8 = b is macro 2w + b), and
macros 8 and 9 are walk-cache ways 0 and 1. Done and the fail bits stay until
the next start arrives, a clear or a reset of the ``clk`` domain, and after
that reset ``MBIST_STATUS`` reads 0. Done and running change two ``clk``
cycles after the last fail bit, so a capture that shows done 1 also shows
the final fail bits.

When a start arrives, both translation ports drop ready, the block waits
until any recovery, command or sweep has ended and completes every held
request (their responses must be taken), and the test then takes the SRAMs.
Running is high from the start to the end of the test. A start is ignored
while running is high, and clear must not be written then, because it would
drop the fails already found. After the
test ends, complete or aborted, the invalidation sweep runs and the ports
become ready again. If ``trst_n`` is asserted while the start still waits
for the block to drain, the test does not run, the sweep follows as after
an aborted test, and ``MBIST_STATUS`` reads done 0 and running 0. A start
that arrives while the ``clk`` domain is in reset is lost. A pass takes
about 2,600 ``clk`` cycles. Commands wait until the sweep after the test has
ended. Register reads are served during the test, except behind such a
command, since the port runs one access at a time.

Scan
----

=================  ===  =====  ==================================================
port               dir  width  description
=================  ===  =====  ==================================================
``scan_en``        in   1      shift enable, 0 in functional and MBIST modes
``test_mode``      in   1      1 in scan modes, bypasses the reset synchronizers
``scan_in``        in   20     chain inputs
``scan_out``       out  20     chain outputs, tied to 0 before scan insertion
=================  ===  =====  ==================================================

In the scan modes ``clk``, ``cfg_clk`` and ``tck`` come from the tester at
100 MHz and are timed together. The chains shift on the rising edges of
``clk`` and ``cfg_clk``, with a lockup latch wherever a chain changes clock. The TAP is not
in the chains.

Resets of one domain
--------------------

=============  =====================================  ============================================
reset          cleared                                outputs while asserted, and after
=============  =====================================  ============================================
``rst_n``      copies, lockstep shell, port queues    ready outputs, ``iresp_valid``,
               (held requests are lost without a      ``dresp_valid``, ``axi_arvalid``,
               response), AXI port (outstanding       ``axi_rready`` and ``cfg_ack`` are 0 at
               reads are forgotten), register file    once, and ``err_pair`` is 00. After release
               to reset values, counters,             the sweep runs with ``SWEEP_ACTIVE`` high,
               ``STATUS``, ``MBIST_STATUS``, a        and then the ports become ready. The SRAM
               running memory test                    contents are cleared by the sweep
``cfg_rst_n``  request side of the register port      ``cfg_ack`` is 0. Registers keep their
                                                      values. A request already passed to the
                                                      ``clk`` side completes there, and only its
                                                      acknowledge is lost. An access that the
                                                      reset meets before the ``clk`` side starts
                                                      it is performed whole or not at all, and
                                                      which one is free
``trst_n``     TAP state, instruction register        The TAP is in Test-Logic-Reset with IDCODE
               (IDCODE), ``MBIST_CTRL``               selected. A running memory test, or a start
                                                      that still waits for the drain, is aborted
                                                      and followed by the sweep. Translation is
                                                      otherwise not affected
=============  =====================================  ============================================

A reset of ``clk`` alone also resets the AXI port, since ``rst_n`` is its
ARESETn. An R beat that arrives after the reset for a read issued before it
is stray and is dropped. A register access that is in progress when
``rst_n`` is asserted waits and is then performed on the reset values. A
request presented in the first cycle after any reset ends is served
normally. On a translation port it is accepted once ready rises after the
sweep. On the register port its handshake completes, and the TAP follows
``tms`` from the first ``tck`` edge.

Where requests meet
-------------------

===================================  ===========================================================
case                                 outcome
===================================  ===========================================================
Same page on both ports, or on one   One walk is made. Every request gets the same translation.
port several times, while a walk     Responses of the two ports may leave in either order.
or refill is in flight
Lookup of a set whose refill is      The lookup either sees the new entry or waits for the walk
still held before the SRAM write     that is writing it. No second walk starts and no page is
                                     installed twice.
Invalidation or context write        Walks in flight return their result to their own requests
against walks in flight              but install nothing. A request accepted after the command
                                     started never joins such a walk. Requests accepted before
                                     the acknowledge may get the old or the new translation.
Context write against the walk       The whole walk cache is cleared before the acknowledge.
cache
Two register operations              The handshake serializes them. A command runs only after
                                     the previous one has completed.
Recovery against outstanding AXI     Recovery ends only after every outstanding read has
reads                                returned. Those beats are dropped without setting
                                     ``STRAY_R``, and the replayed walks read again.
Register access during recovery      An access requested during recovery is held and runs
                                     after it, which may delay its acknowledge by thousands of
                                     cycles. One started just before recovery completes during
                                     it, as described under Register port.
Invalidation pending at an error     The command is restarted after recovery and acknowledged
                                     when it has completed.
Memory test start against traffic    The ports drop ready, held requests complete, and the test
                                     starts. Commands wait for the test and its sweep.
``rst_n`` during a memory test       The test is aborted. Done stays 0.
``trst_n`` during a memory test or   The test is aborted or never starts. The sweep runs, and
while its start waits                done stays 0.
===================================  ===========================================================

Note that after an injected error or a recovery, a page can be walked more
than once, and the counters count replayed work again.
